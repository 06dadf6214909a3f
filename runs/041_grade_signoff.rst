.. ---------------------------------------------------------------------------
.. 041_grade_signoff.rst
.. Sign-off of the 1,200 MHz grade
.. ---------------------------------------------------------------------------

=====================================
Run 041: sign-off of the 1,200 MHz grade
=====================================

After run 040, hold repair alone takes the HB delay cells. Freed for every
step they had served as buffers too, and eleven scan-enable pins behind an
HB1 buffer then read 0.331 ns of slew at SS against the limit of 0.32 ns.
The stages after placement hold the nets between the ports and their
buffers, the routed layout passes through an ECO stage (the kit-update
ECO's script, with 10% of slew and load margin), and the tree keeps release
1.3's leaves, since leaves of 20 sinks within 30 um cost 48 ps of insertion
delay and 1,133 hold cells with the HB cells confined to hold repair.

.. code-block:: text

   leaves      levels  builder skew  routed spread, mean at SS  hold cells  clock buffers  function
   20 / 30 um  9       17.5 ps       28.4 ps, 286.7 ps          6,835       1,072          52,967 (+10.3%, fails)
   30 / 100 um 7       25.3 ps       37.3 ps, 238.5 ps          5,702       664            51,377 (+7.0%)

The ECO stage found nothing to repair on the layout with leaves of 30
sinks:

.. code-block:: text

   eco: misses setup 0 hold 0 slew 0 capacitance 0 fanout 0
   eco: no repair needed after the swap

The whole sign-off command ran on that layout with ``--record``:

.. code-block:: text

   signoff run signoff/alnair_rob_1200.toml --record --out build/signoff-1200-record
   setup +32.6 ps (func, SS), hold +9.0 ps (func and shift, FF), IR 2.22% VDD, 2.19% VSS, 74.19 mW
   SIGNOFF PASS alnair_rob_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on the same layout: design (51,377 instances, SLVT
9.1%, 16 chains of 584 to 585 flip-flops), floorplan and spares with the
GDS, abstract and spare list (worst reach 11.02 um), tree, banned cells (0
of 60,541), scan shift, four-state reset, equivalence with the grade's RTL
and its bad case, the grade's RTL against the release 1.4 change, and the
read-back of ``build/handoff-1200/`` (models within 9.8 ps of flat timing).
The figures against run 034 stand in the specification, section 20.6, and
the integration notes, section 12.4.

The first form of the equivalence bad case swapped two ICRC keep
flip-flops, and the tool gave no answer in 903 s, since no port showed the
difference within its search. It now swaps two pass-through flip-flops,
whose bits reach ``txp_out`` two cycles after reset, and the tool's first
difference is ``txp_out_data[10]``.

The 1,100 MHz layouts were rebuilt with the changed scripts (the grade's
settings hook, ``repair_hold``, the ECO's margins at 0), and their six files
equal the hash list of release 1.4.
