.. ---------------------------------------------------------------------------
.. 053_w128_logic.rst
.. Sign-off's logic checks on the derivative's netlists
.. ---------------------------------------------------------------------------

=================================================
Run 053: logic checks on the derivative's netlists
=================================================

Sign-off's gate-level bench and logic checks were run on the derivative's
synthesized netlist and the trial layout of run 052
(``--only gatesim,size,equiv,rtl,structure,crossings``):

.. code-block:: text

   PASS  size         2 of 2 items passed     the design has 32586 of the 86000 cells planned
   PASS  structure    7 of 7 items passed
   FAIL  crossings    3 of 4 items passed
         fail unlisted/func: u_passthru.out_data[243] (clk_tx) to scan_out[1] (clk_core),
                             u_passthru.stage1_ctrl[18] (clk_tx) to scan_out[0] (clk_core)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed     128 of 29749 compare points on 20000 random cycles
   PASS  gatesim      24 of 24 items passed

Every bench run passes on both netlists. The crossings check found the
ends of the first two scan chains: in the trial layout both hold only
pass-through flip-flops and end on scan_out[0] and scan_out[1], which carry
shift data alone, as the recovery's first chain does. They were listed in
the derivative's configuration with that reason, naming the trial layout's
flops from the tree stage's chain list, and the check then passed (5 of 5
items). Part two's layout names its own. The rtl check rests 128 ICRC
compare points on random cycles, as in every earlier layout.
