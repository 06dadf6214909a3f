.. ---------------------------------------------------------------------------
.. 043_recovery_first.rst
.. First layout of the power and area recovery
.. ---------------------------------------------------------------------------

=============================================
Run 043: first layout of the recovery
=============================================

The first layout of the recovery took the release 1.4 function at 0.909 ns
on the updated kit with the grade's settings (HB cells for hold repair
alone, port nets held), release 1.3's uniform spare lattice, the chains
stitched again along the built trees, and an ECO stage that repairs setup
up to 31.2 ps and then recovers power down to it. The tree stage's hold
repair inserted 2,288 cells in place of the grade's 3,479, and 8,397 of
the 9,351 scan links joined flip-flops of one leaf net.

The layout routed clean, but sign-off's equivalence checks failed, and the
workload did not run on the final netlist:

.. code-block:: text

   FAIL  equiv   307 of 9355 registers' next states differ from the synthesised netlist:
                 u_bitmap.update_word[84], u_bitmap.word[66], u_bitmap.word_rotated[0] ...
   FAIL  rtl     306 of 9353 registers' next states differ from the RTL
   ERROR power   the workload test=workload fails on the final netlist: traffic did not
                 drain within 60000 cycles

The netlist after global placement was proved equal to the RTL, and the ECO
stage had changed one cell and no connection, so the fault lay in the new
scan stitch. To cut a chain at its end, ``flow/scan_order.tcl`` followed
the scan_out port's net back through buffers and inverters to the last
flip-flop and moved the first repeater's input. Repair had shared some of
those repeaters with functional loads, so moving the input cut those loads
off their driver. The chain is now cut at the input of the scan_out port
buffer itself, and the repeaters behind it that are left without a load
are removed. The layout of run 044 was proved equal to the RTL by the
project's own equivalence run in 16 s.

The ECO stage's recovery changed nothing: its first pass resized 2,146
cells for 0.2% less area, but left a path at 30.3 ps against the margin of
31.2 ps, and the whole pass was taken back.
