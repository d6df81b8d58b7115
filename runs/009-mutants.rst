Mutants and coverage
====================

``signoff run signoff/wqe_engine.toml --only mutants`` draws 30 mutants over all modules
and 20 more in control logic and repeats the twelve bench runs on each.

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - bar
   * - first (commit 2ec137e, TAGS 32)
     - 25 of 30
     - 17 of 20
     - 26 of 30, 14 of 20
   * - after better tests (commit fa11fb6, TAGS 24)
     - 29 of 30
     - 19 of 20
     - 26 of 30, 14 of 20

Diagnosis
---------

The first run's survivors fell in two groups. Four sat in the BIST failing-bit encoders
of macros that the fault run did not fault (``u_ctx_ram3``, ``u_list_ram1``,
``u_ctx_ram1``), since a run reports one failing bit for each macro. Three sat in the
context banks' bypass candidate logic (the offset compare, the block increment with FI
bit 11 set, and the doorbell range check on the bypassed word), which the bench reached
only without the bypass in those banks.

Fix
---

The fault run now faults all 17 macros at different byte groups and bits, with a second
fault in two macros to test the lowest-group priority and the March order. The wrap run
now drives two doorbells of one queue back to back, and a fetch against a doorbell of
one queue, in every bank, with FI near 0x0800 and across the 16-bit wrap, and with
doorbells whose range check passes and fails on the word just written.

What stays open
---------------

Two mutants survive. One is a read index of ``u_ctx_ram3``'s encoder in byte group 8.
That macro's fault sits in group 11 to catch another mutant, and a second fault run
would exceed the twelve runs. The other holds ``check_busy`` at 0 in the pool, which
keeps the decoder off a slot while one of its writes still waits in a bank queue. The
interleave run races the two for 32 trials, but with write queues of four entries the
decoder cannot reach such a slot in time, so no port shows the change. No proof was
run.

Coverage (``--only coverage``, commit 2ec137e) reached 99.2% of lines and 98.5% of
branches, against 90%.

Second round
------------

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - before (commit b21264c)
     - 29 of 30
     - 19 of 20
   * - after (commit 91f5192)
     - 30 of 30
     - 20 of 20

The encoder mutant of ``u_ctx_ram3`` is caught by the fairness run. Its ``+fault`` entry
puts a stuck-at-1 fault into bit 70 at address 57 of that macro, in bank 3, which the
fairness test never uses, and an MBIST pass at the end of the run must report bit 70.
With the mutant, byte group 8 takes the lowest bit of group 12 and reports bit 64.

The ``check_busy`` mutant is caught by a second sweep in the interleave run. Slot C's last
beat waits in a bank queue behind the second beat of a later slot while slot B's four
control-only rows are read from that bank, and a decoder without the hold reads C's row
one cycle before the write. The beat ahead must be odd, because an even beat also writes
slot metadata and holds off the row prefetch, which is why the first sweep never showed
the mutant. It is caught at one offset of the twelve, on both bank parities.

Coverage (commit 91f5192) stayed at 99.2% of lines and 98.5% of branches. The twelve
runs take 8.1 s together, and the workload figures stayed at 971 segment beats and 500
context read-modify-writes per 1,000 cycles.

Another draw (``--seed 2``) catches 23 of 30 and 19 of 20, below the bar for all modules,
and no survivor was proved equivalent. They are a pool address bit inverted behind the BIST
collar, the reset values of two ready-list BIST compare stages, the failing-bit encoder of
``u_pool_ram6``, the row prefetch room count, bit 14 of the issuer's incremented middle
address bits, the scheduled bit of a bypass candidate in context bank 1, and reserved bit
41 of that bank's result word, which the bench always writes as 0.
