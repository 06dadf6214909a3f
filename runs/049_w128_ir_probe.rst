.. ---------------------------------------------------------------------------
.. 049_w128_ir_probe.rst
.. Sign-off's drop analysis on a placed layout
.. ---------------------------------------------------------------------------

===============================================
Run 049: drop analysis on a placed layout
===============================================

The derivative's plan reads the first placement's static drop by region
(specification, section 22.9). Before its layout existed, sign-off's power
and IR checks were pointed at the recovery's placed DEF
(``build/lp/3_place.def``) in a configuration copied from the recovery's
with the DEF changed, and run with ``--only power,ir``. Both failed without
a figure:

.. code-block:: text

   error run: extraction found no routed net; see .../parasitics/SS.log
   SIGNOFF FAIL _irprobe (not signed off): 0 passed; failed: power, ir

The power check takes its loads from the extracted wires, so neither check
can read a placement. The derivative's drop was therefore read on a routed
trial layout of its first placement (run 052), and the probe's configuration
was removed. Nothing else was run.
