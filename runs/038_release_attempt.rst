.. ---------------------------------------------------------------------------
.. 038_release_attempt.rst
.. First release 1.4 run from a clean checkout
.. ---------------------------------------------------------------------------

===================================================
Run 038: first release 1.4 run, one own check short
===================================================

Commit 7812f0b was cloned into an empty folder, and ``make signoff
SIGNOFF_ARGS=--release`` ran there with an empty build folder and an empty
home folder, in 60 minutes. It built the current-kit layout, derived the
updated kit, ran the kit-update ECO and the metal-only change, built the
three sets of views and ran the whole sign-off command with the release
bars on each configuration, and every own check.

.. code-block:: text

   SIGNOFF PASS alnair_rob: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alnair_rob_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS alnair_rob_metal_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   equal e9b29679...  build/metal_eco/6_metal.def
   equal 6b5ca5ab...  build/metal_eco/6_metal.gds
   layout_hashes: PASS (6 files)
   check-layout-hashes-bad: no 'unparsed line 7:' failure
   failed steps: check-layout-hashes-bad
   37 passed, 1 failed

All three configurations passed with the release bars, and all six layout
files equal the list, the changed layout's among them. One own check
failed: the hash list's bad case expected its cut line at line 7, as it
was with the four files of release 1.3, and the list of three layouts puts
it at line 9. The check itself found the three planted faults; its
expectation was wrong. CI on a clean clone of the same commit failed that
step too, and the step on the changed RTL, which ran before the derived kit
that its configuration names existed.

What it decided: both were fixed (the bad case counts the line from the
list's length, and the CI step builds the kit first), the frozen suite's
run on the changed RTL joined the release steps, and the release ran again
as run 039. The lock check is not applicable in a checkout outside the
project's own folder, as in the releases before.
