.. ---------------------------------------------------------------------------
.. 030_tree_trials.rst
.. Clock tree levels with the spare cells
.. ---------------------------------------------------------------------------

=========================================
Run 030: clock tree levels with the spares
=========================================

With a lattice of 10.26 um (186 clusters) the tree builder gave clk_core
nine levels. The level listing of the tree showed the cause at the top: the
root drove seven buffers, six of them with a fanout of one, which only
carried the first branches on to the next level, and a level more of
buffers stood above the leaves.

.. code-block:: text

   level  buffers  gates  fanout one
   1      1        0      0
   2      7        0      6
   3      8        0      1
   ...
   8      15       0      0

The trials below ran the clock tree stage alone on the same placement, or
the flow from placement where the placement changed.

.. code-block:: text

   trial                                               clk_core levels  skew ps
   spare flip-flops on the tree (lattice 10.26 um)     9                17.8
   the same, -max_skew 12                              9                17.8
   spare flip-flops' clocks tied (lattice 10.8 um)     8                17.9
   spare flip-flops hung on leaves after the tree      9                16.7   (spares up to 58 um from a leaf)
   -distance_between_buffers 100                       10               17.6
   -branching_point_buffers_distance 100               9                16.7
   -balance_levels                                     9                16.7
   sink clusters of 20 within 30 um                    9                16.0
   sink clusters of 30 within 50 um                    8                20.3
   sink clusters of 64 within 60 um                    8                19.5
   sink clusters of 30 within 100 um                   7                16.1

The trials from the fourth line down ran on the placement of the reviewed
plan (lattice 8.64 um), with the spare flip-flops off the tree.
Clusters of up to 30 sinks within 100 um as the tree's leaves give seven
levels, and were taken into the flow. The spare flip-flops stay sinks of
the tree, since hung on leaves after it they stood up to 58 um from an
ungated leaf, and with their clocks tied the tree was no better.
