.. ---------------------------------------------------------------------------
.. 044_recovery_signoff.rst
.. Whole sign-off of the recovery's first clean layout
.. ---------------------------------------------------------------------------

=====================================================
Run 044: whole sign-off of the first clean layout
=====================================================

Run 043's settings with the scan stitch cut at the scan_out port buffer.
The routed netlist was proved equal to the RTL from reset, and the whole
sign-off command ran without ``--record``:

.. code-block:: text

   signoff run signoff/alnair_rob_lp.toml --out build/signoff-lp-044
   setup +43.8 ps (func, SS), hold +12.5 ps (FF), IR 2.13%, 69.32 mW, 26.32 mW of it in the macros
   cell_area_um2=7654.8 cell_power_mw=42.996
   SIGNOFF FAIL alnair_rob_lp: 28 passed; failed: goals, record

Every check passed but the two goals and the record, which has no row for
the recovery until a run is recorded. The booking against run 037 shows
where the 2.4 mW and 357 um2 came from:

.. code-block:: text

   cause              run 037 mW   run 044 mW   run 037 um2   run 044 um2
   clock buffers           4.922        5.145         148.2         162.2
   clock gates             0.950        0.954         176.6         176.6
   registers              13.413       13.102        3410.1        3410.4
   combinational          12.710       12.230        2708.1        2736.3
   hold cells              4.481        1.877         607.7         253.5
   repair cells            3.878        4.661         430.7         385.3
   port buffers            4.752        4.733         202.5         203.0
   spare cells             0.294        0.294         327.7         327.7
   total                  45.402       42.996        8011.6        7654.8

The hold cells fell from 7,511 to 3,569: the scan-link class from 2,481 to
14, and the HB cells drew a third of the buffers' power on the port and
macro paths. The repair cells drew 0.8 mW more than in run 037, although
there were fewer: 4,906 of them, mostly INVx1 pairs, came from the
timing-driven placement, which keeps the buffers of its own repair passes,
and those on the ingress and pass-through data paths toggle in every cycle.

The flow's timing read setup 12.2 ps below sign-off's (31.6 against 43.8
ps). The ECO stage's recovery again took back its pass, which left one
path 1 ps under the margin.
