.. ---------------------------------------------------------------------------
.. 045_recovery_levers.rst
.. Levers of the recovery tried one by one
.. ---------------------------------------------------------------------------

========================================
Run 045: levers tried one by one
========================================

Each lever was laid out from synthesis to the ECO stage in a build folder
of its own, and sign-off's placement, power and slack checks measured it on
the same workload window. Run 044 is the base of the first two, and the
first lever's layout the base of the third.

.. code-block:: text

   layout  lever                                          cells    um2      mW    setup ps  hold ps
   044     (base)                                         51,532   7,654.8  42.996  +43.8     +12.5
   A       timed placement keeps none of its buffers      50,763   7,583.1  42.883  +40.1     +11.0
   B       A, hold margin 5 ps in place of 10             51,085   7,631.5  43.010  +45.1     +10.0
   C       A, BUFx8 roots of the gated branches           50,457   7,521.0  42.470  +37.2     +9.9

The timing-driven placement buffered and sized in its own repair passes
and kept the result (354 um2, 6.1%, after its first pass), mostly INVx1
pairs on nets that met timing. With ``-keep_resize_below_overflow 0`` it
weights the nets and leaves the netlist alone, and the repair after
placement added only what timing needed: 45,277 cells after placement in
place of 46,327. The repair cells that remained drew about as much power,
since those on the data paths toggle in every cycle, so the lever gained
area above all.

The tree builder gives every gated branch a root of the root buffer's size,
and 175 BUFx24 stood behind clock gates in run 044. With a BUFx8 in their
place (189 roots in layout C) the clock buffers drew 0.27 mW less and took
50 um2 less, and the gates, which drive smaller inputs, 0.03 mW less.

A hold margin of 5 ps in place of 10 ps left sign-off's hold at +10.0 ps,
but the layout's ECO stage then found no recovery that kept setup, so it
drew as much as run 044. The margin stays at 10 ps.

Levers A and C are kept. The ECO stage's recovery took effect on layouts A
and C (2,041 and 1,828 cells resized), for 28.6 um2 of flow area on layout
C. Its power is measured against layout C's routed database before the
stage in run 047.
