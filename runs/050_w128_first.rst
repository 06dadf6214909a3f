.. ---------------------------------------------------------------------------
.. 050_w128_first.rst
.. Derivative's first synthesis, outline and placement
.. ---------------------------------------------------------------------------

===================================================
Run 050: the derivative's first synthesis and place
===================================================

The derivative's RTL (``rtl128/`` beside the release 1.4 function's units)
was synthesized with the recovery's script and settings on the derived kit
(``make w128-synth``, 53 s). Its units, against the release 1.4 function's
synthesis of the recovery (``build/lp``):

.. code-block:: text

   unit             cells  flops  area_um2  macros     release 1.4 function
   u_bitmap          3440    715     506.7       2     7143  1235  1006.0  4
   u_classifier      3149    803     494.0       2     3165   803   497.3  2
   u_drain           2402    715     385.5       0     2537   737   403.2  0
   u_ingress         6637    955    1101.0       0     6426   955  1076.7  0
   u_egress          9755   3259    1627.9       0     9764  3259  1628.6  0
   total            32642   8813    5143.7             36304  9355  5640.9

The outline follows: (5,143.7 + 7,865.1) / 0.52 = 25,017 um2, 138.24 um
tall on the macro grid and 180.954 um wide on the site grid, 25,015.1 um2,
52.0% utilization and a width of 1.309 times the height. The pin table was
generated for it (``make w128-pin-plan``).

Three placements decided the FIFO row's place (``make w128-place``, about
25 s each after synthesis):

.. code-block:: text

   FIFO row east margin  setup ps  instances  floorplan check
   5.40 um               +48.8     39,577     2 spare clusters in the wrong region
   3.24 um               stopped: 60 row points out of reach of a spare site
   7.56 um               +28.3     39,317     PASS

At 5.4 um the row's west edge stood on a column of the spare lattice
(73.44 um), and two clusters there legalized across the edge into the
payload band's west block. At 3.24 um the strip east of the row had no
legal spare site, and the spare plan stopped. At 7.56 um the edge stands
midway between two lattice columns and the strip holds sites.

The worst placed paths at SS run from the bitmap's rotated word into the
pool's occupancy (+28.3 ps) and, as in every layout so far, inside the
ICRC cone from ``u_ingress.beat_keep`` into ``stage1_partial`` (+28.5 ps).
No RTL change was needed. The size check counted 38,018 instances of the
function, 11.6% under 43,000; the plan holds the routed layout to it
(run 052).
