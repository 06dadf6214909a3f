.. ---------------------------------------------------------------------------
.. 028_release.rst
.. Release 1.2: make signoff with the release bars
.. ---------------------------------------------------------------------------

====================
Run 028: release 1.2
====================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean checkout of commit
199bd11, with an empty build folder and an empty home folder, and took 39
minutes. It synthesized the frozen RTL, rebuilt the current-kit layout to
GDS, derived the updated kit, ran the ECO, built both sets of hand-off views,
and then ran the sign-off command with the release bars on both
configurations and every own check. The lines below are taken from its log.

.. code-block:: text

   SIGNOFF PASS alnair_rob: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   check_floorplan: PASS                       (placed layout)
   check_floorplan: PASS                       (final DEF, GDS, abstract)
   check-boundary-bad: the bad layout failed as it should
   check_design: PASS
   scan_shift: PASS, 16 chains, 1234 shift cycles
   xprop: PASS
   equivalence: EQUIVALENT (exit 0)          (routed netlist against the RTL)
   func slow: no difference in any of 5567 checks
   func fast: no difference in any of 5567 checks
   shift slow: no difference in any of 5572 checks
   shift fast: no difference in any of 5572 checks
   readback: PASS
   readback-bad: the bad views failed as they should
   check_kit: 0 of 12 checks failed
   banned_instances     0 of 58214 instances         PASS
   macro_origins    14 compared, 0 moved                     PASS
   SIGNOFF PASS alnair_rob_eco: 29 passed; not applicable: lock, antenna,
   rebuilt, levels, faults
   check_floorplan: PASS                       (ECO DEF, GDS, abstract)
   scan_shift: PASS, 16 chains, 1234 shift cycles
   xprop: PASS
   equivalence: EQUIVALENT (exit 0)          (ECO netlist against the RTL)
   readback: PASS
   equal 0bd86b0d5723c23b...  build/flow/6_final.def
   equal cf7ded65d6e957fc...  build/flow/6_final.gds
   equal b78698bdf4480a70...  build/eco/6_eco.def
   equal d1cdd3ff943f042b...  build/eco/6_eco.gds
   layout_hashes: PASS (4 files)
   check-layout-hashes-bad: the bad list failed as it should
   22 passed, 0 failed

Both configurations are signed off with the release bars, with nothing on
the pending list. The DEF and the GDS of both layouts equal the hashes of
runs 026 and 027 in ``runs/layout_hashes.txt``, so both layouts, GDS
included, were rebuilt byte for byte from committed files, and every
sign-off figure equals those of runs 026 and 027. The record check passed
on both configurations against ``runs/signoff.csv``. The ECO
configuration's frozen check passed against the signed-off DEF of the
current kit (34 cells resized, none added, removed or moved).

The read-back found every pin of both abstracts equal to the DEF's, the
current kit's models within 8.9 ps of the flat session and the updated
kit's within 9.4 ps (both at ``hdr_qpn[6]`` setup at SS, against a bar of
10 ps), and the func and shift SDC of each corner equal to the layout's own
constraints, with no difference in any compared slack. ``readback-bad``
found each planted fault, the tap cell in the netlist among them.

1. Not checked
==============

The lock check is not applicable in a checkout that has no locked copy
beside it. Mutant 102 of the drain unit survives again, as listed in
``tb/README.rst``. The command's ``rtl`` check again left 128 of 31,650
compare points, the ICRC's first-stage partial registers, on random cycles,
and the own equivalence runs above prove both netlists whole. The command's
DRC deck ran on 68 of the die's 336 windows, as it notes. The updated kit's
models are 0.6 ps inside the 10 ps bar of the read-back at their worst port.
