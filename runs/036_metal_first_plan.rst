.. ---------------------------------------------------------------------------
.. 036_metal_first_plan.rst
.. First sign-off of the metal-only change
.. ---------------------------------------------------------------------------

==================================================
Run 036: first sign-off of the metal-only change
==================================================

The hard-share change of release 1.4 (Alnair-ROB Specification, section
18.3) in its first plan: ten gates and the spare flip-flop on the spares
nearest the cells that they join, with no re-drive buffer, made in metal on
run 034's routed database. The whole sign-off command ran on the changed
layout with ``signoff/alnair_rob_metal_eco.toml``, without ``--record``.

.. code-block:: text

   signoff run signoff/alnair_rob_metal_eco.toml --out build/signoff-metal
   frozen 11 of 11, equiv, rtl, gatesim 24 of 24, drc, lvs, routing, ir,
   power, mutants, faults 5 of 5 and slack 45 of 45 passed
   record failed: the run was not recorded in runs/signoff.csv

Every check passed but the record, which a run without ``--record`` cannot
pass. The change's own timing report showed what the sign-off margins hid:
the planner had timed only the moved pins and the new gates, while a join
of up to 40 um lands on every other path of the net that it taps. The tap
on ``class_context[0]`` cost that register's other paths 71 ps of setup at
SS, and the tap on the pool's OR4 (not limit_write) 85 ps. The flip-flop's
QN net ran 11.7 um, and body0 stood 36 um from the event-body register on
its old path.

What it decided: the planner re-drives a point with a spare BUFx4 beside its
driver when the driver stands further from the new load than the spare
reach, a gate whose output takes a moved pin stands beside that pin's cell,
and the stage times every tapped net's driver before and after. The change
was then made again and signed off with ``--record`` as run 037. The
reports of this run were not kept: its build folder was lost with the
machine, and its figures stand here as they were read from them.
