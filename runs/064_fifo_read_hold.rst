.. ---------------------------------------------------------------------------
.. 064_fifo_read_hold.rst
.. Payload FIFO read word held past its cycle
.. ---------------------------------------------------------------------------

=====================================================
Run 064: the payload FIFO's read word past its cycle
=====================================================

The kit's models of both macro families make the read output unknown after
every clock edge at which the macro is not accessed, and the macros'
Liberty puts no condition on the read arc. The project's models held the
read word until the next read instead. The egress took the FIFO word into
the coarse rotation register only at ``advance && read_valid``. When the
output register was held, by ``wdat_ready`` low or by the configuration
unit while it issued a beat's commands, the beat in flight went to the skid
register and ``advance`` fell with ``read_valid`` high. The coarse register
then took the macros' output one or more edges after the read, with no read
in between.

Both models were changed to drive unknown on the read output at an edge
without enable, the rest of their behaviour kept. Sign-off's bench check
then ran on the RTL of release 1.8 with these models, and on the RTL with
the change of the specification, section 10.5 (commit c0cd020).

.. code-block:: text

   signoff run signoff/alnair_rob.toml --only bench      (release 1.8 RTL, new models)
   FAIL  bench        8 of 14 items passed, 71 s
   fail run/test=workload: BENCH FAIL: 2788 failed checks, first: event for CFG_ACK
        for opcode 0x01 index 0 QP 133: ... seen CFG_BAD 0x...012e00063512
   fail run/test=pool, icrc, config: the same, on the first long configuration packet
   fail run/test=backpressure and backpressure,seed=2: watchdog, 940 and 947 failed
        checks, configuration replies and write data ("write data for QP 47 PSN
        0x1ff076: byte 8 expected ...")

   signoff run signoff/alnair_rob.toml --only bench      (with the change)
   PASS  bench        14 of 14 items passed, 55 s
   figures: bench_headers_per_kcycle=500 bench_qp_headers_per_kcycle=250
            bench_beats_per_kcycle=1000 bench_write_latency_cycles=7

The reorder, reset and both sameqp runs passed on the old RTL, since their
configuration packets are short and they hold no ready input low. The
change reads the same entry again on every cycle in which the pipeline is
held with a word read, from the address of the last read, and the FIFO
frees an entry only once the coarse register has taken its word, so that no
write can reach an entry that may still be read. Rates and latencies are
unchanged: the figures above are those of release 1.8.

With the change, the sign-off command's coverage and mutant checks passed
(mutant 102 survives, as before), the four-state run on the RTL passed with
the new models, and the bench check passed on the configurations of the
grade, the recovery, release 1.4 and the derivative (16 of 16 items each).

The bitmap and context macros take their read word into a register in the
cycle after the read, and a waiting access reads the context again, so they
needed no change. Every layout was then laid out again with the change
(run 065).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench on sign-off's check, new models
     - RTL of release 1.8
     - RTL with the change
   * - runs passed
     - 6 of 12
     - 12 of 12
   * - headers per 1,000 cycles, many QPs / one QP
     - (runs failed)
     - 500 / 250
   * - beats per 1,000 cycles, write latency
     - (runs failed)
     - 1000, 7 cycles
