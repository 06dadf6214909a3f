.. ---------------------------------------------------------------------------
.. 040_grade_first.rst
.. First layouts of the 1,200 MHz grade
.. ---------------------------------------------------------------------------

==========================================
Run 040: first layouts of the 1,200 MHz grade
==========================================

The grade's RTL (``rtl1200/`` beside the frozen units) was synthesized at
0.833 ns on the derived kit: 36,337 cells, 9,355 flip-flops and 5,669 um2,
against 36,327 cells and 5,648 um2 for the frozen RTL at 0.909 ns. With
the floorplan, spare lattice and tree settings of release 1.3, the placed
layout had +26.5 ps of setup at SS, and its worst twenty paths ran from
``u_ingress.beat_keep`` and ``beat_data`` into ``u_ingress.u_icrc.stage1_partial``,
and from the core reset synchronizer to the control outputs. No macro path
was within 32 ps of the worst. The floorplan was therefore kept, and the
trials below changed the spares, the tree and the hold cells, each run
from placement on the same synthesis.

.. code-block:: text

   trial                               A: 1.3 settings   B: thinned, leaves 20/30   C: B, HB cells    C': A's leaves, HB cells
   spare clusters                      227               215                        215               215
   setup, placed, ps                   +26.5             +22.3                      +22.3             +22.3
   setup, tree stage, ps               +18.4             +14.6                      +3.6              +24.6
   tree builder: levels, skew ps       (not kept)        9, 17.5                    9, 19.6           8, 25.9
   setup, routed (flow), ps            (not routed)      +28.6                      +35.2             +29.7
   hold, routed (flow), ps                               +9.1                       +9.9              +9.9
   clk_core at SS, routed, ps                            275.1-307.6, 32.4          256.0-291.5, 35.5 233.0-267.3, 34.3
   hold cells                          5,354 at the tree 7,524                      5,462             5,854
   instances of the function                             53,669 (+11.8%)            50,967 (+6.2%)    (not counted)

Trial B thinned the lattice over the ICRC cone (x 0 to 66 um, y 91.8 to
134 um, pitch 17.28 um, reach 22.58 um) and built the tree on leaves of 20
sinks within 30 um. The sign-off command on B, with its logic, timing,
layout, decks and project groups, passed every check it ran:

.. code-block:: text

   signoff run signoff/alnair_rob_1200.toml --only logic,timing,layout,decks,project --out build/signoff-1200-t1
   clk_core setup +31.7 ps at SS, clk_tx +191.8 ps, path delay +64.3 ps; hold +10.1 ps (func, FF)

The function of B, however, had 53,669 instances, 11.8% over the
specification's 48,000, and the project's design check failed. Hold repair
put two or three BUFx4 or BUFx2 on each scan link (1,995 of the hold
chains end at an SI pin, 1,168 at a D pin). Trial C freed the HB delay
cells, which the platform's xp pattern bars, for the layout stages only:
one takes a link's hold, and the function fell to 50,967 instances. Its
tree with leaves of 20 sinks kept the builder's skew under the 20 ps
target and gave 5.5 ps more setup than leaves of 30 sinks within 100 um
(C'), for 25 ps more insertion delay. Leaves of 20 were taken.

On C the floorplan check failed: hold repair had put an HB cell between 50
ports and their port buffers, so the port buffer stood one cell away from
its pin.

.. code-block:: text

   MISS  port buffer: txp_in_ctrl[1] (north) has no port buffer: its only load is hold19359 (HB1xp67_ASAP7_75t_R)
   MISS  port buffer: 50 ports in all have no port buffer

The grade's stages after placement now hold the nets between the ports and
their buffers (``dont_touch``), and run 041 is that layout. The reports of
trial A's tree stage were overwritten by B's, so its builder figures are
not kept. Trials C and C' ran in folders of their own (``build/g1200-t3b``
and ``build/g1200-t3a``), which the flow does not rebuild.
