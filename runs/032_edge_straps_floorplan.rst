.. ---------------------------------------------------------------------------
.. 032_edge_straps_floorplan.rst
.. Edge straps in the floorplan's grid, with spares
.. ---------------------------------------------------------------------------

====================================================
Run 032: edge straps in the floorplan's grid, with spares
====================================================

Since the spares change the placement anyway, the M5 pairs over the edge
columns were tried once more in the grid of the floorplan stage, where the
placer sees them, in place of the grid built again at the clock tree stage.
Everything else was the flow of run 031.

.. code-block:: text

   figure                        clock tree stage (031)   floorplan (032)
   clk_core levels               7                        8
   clk_core latency at SS, ps    274.8 to 304.2           296.7 to 314.9
   setup slack, flow final, ps   +26.5                    +24.4
   hold slack, flow final, ps    +8.3                     +7.8
   function instances            52,747                   52,047
   spare reach, worst, um        11.21                    (not judged)

The floorplan's grid gave clk_core eight levels, where release 1.2 had
seven, and less setup slack, so the pairs stay in the clock tree stage. The
floorplan variant was not signed off.
