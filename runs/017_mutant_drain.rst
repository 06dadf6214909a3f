.. ---------------------------------------------------------------------------
.. 017_mutant_drain.rst
.. Proof attempt on the drain unit's surviving mutant
.. ---------------------------------------------------------------------------

==============================================
Run 017: the drain unit's surviving mutant
==============================================

The sign-off mutant check leaves mutant 102 alive in every run (runs 013 to
016). In the mutated design the enable of the wrap flag of drain queue entry
3 is held off, so ``span_wraps[3]`` is never written and keeps its power-up
value. The sign-off's simulator starts it at 1. The other entries are not
affected.

No test can catch it, by the following argument from
``rtl/rob_classifier.sv`` and ``rtl/rob_drain.sv``. The flag of entry 3 is
read only by the reservation check of that entry, which counts only while
four runs wait in the drain queue. The classifier accepts a header only when
the queue has room for a run from every access in flight, so no packet is
classified while four runs wait, and the flag never reaches an output. The
reserved-span case of test=backpressure queues four runs, three of them
wrapping past slot 255, and agrees.

The argument was put to the equivalence tool (``make mutant-equiv``,
``tools/mutant_equiv.sh``) on the whole design from a reset of both domains,
with both netlists built by the flow's synthesis script. The results are
below.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Job
     - Answer
     - Time
   * - whole design, mutant with the flag at 1
     - no answer (undecided)
     - 1,200 s
   * - whole design, unmutated copy (control)
     - equivalent
     - 55 s
   * - drain unit alone, mutant
     - not equivalent, at ``check_reserved``
     - 3 s
   * - drain unit alone, unmutated copy (control)
     - equivalent
     - 1 s

The drain unit alone differs, as expected, since its inputs are free there
and can queue four runs while a packet is checked. The whole-design job found
registers that differ in its runs, but no port that shows it, and ended
without a proof within its budget. The job with the flag at 0 was not run.
An undecided proof is no result, so the mutant stays a listed survivor
(``tb/README.rst``). The claim that no header is accepted while four runs
wait rests on reading the RTL, and no assertion checks it. The log lines
stand in ``tools/log_excerpts.rst``.
