.. ---------------------------------------------------------------------------
.. 054_w128_bench_bad.rst
.. Derivative's bench on the release 1.4 RTL
.. ---------------------------------------------------------------------------

==============================================
Run 054: the derivative's bench on release 1.4
==============================================

The derivative's bench (``eco/window128_tb.patch`` on release 1.4's) was run
by sign-off's bench check on the release 1.4 function's RTL, whose window
is 256, from a configuration copied from the derivative's with the recovery's
RTL list. It must fail wherever the window reaches a port. Ten of its
twelve runs failed, with the first miss of each:

.. code-block:: text

   test=reorder       write command for QP 10 PSN 0x0000ff: expected address ...a01fc0, seen another
   test=config        event for CFG_BAD for opcode 0x03 index 1 QP 33: expected CFG_BAD, seen another
   test=icrc          copy command for QP 80 run head PSN 0x0000a2: expected source ...5004600
   test=window        unexpected write command: address ...5a00840 length 20 QP 90
   test=workload      write command for QP 118 PSN 0xd74fab: expected address ...7600ac0
   test=backpressure, backpressure seed 2, hardshare, reset, sameqp: staging addresses

The pool and poolmode runs passed, since none of their packets is staged
at an offset of 128 or more and their slots agree modulo 128 and 256 for the
PSNs they use. The same bench passes every run on the derivative's RTL
(signoff-w128-ci) and netlists (run 053). It was run this way before its commit, without
the run-lengths case, which was added later for a surviving mutant and run on the
derivative alone.
