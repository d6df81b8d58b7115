Verification
============

The testbench ``tb/wqe_tb.sv`` drives ``wqe_engine`` at its pins and checks every
transfer against the reference model in ``tb/wqe_ref_pkg.sv``. The model is written from
:doc:`plan` and :doc:`interface`, not from the RTL. It keeps the context of every queue as
the ports see it, predicts each read request from the doorbells accepted so far, parses
the data of each read into the segment beats that the bus must carry, and counts what
the four counters must show. Reads leave in issue order, so the expected beats form one
queue, and every beat is compared in full: type, queue, first, last, byte count and all
256 data bits, which must be zero at and above the byte count.

The bench uses no data file, DPI, parameter override or reference into the design, so it
runs unchanged on a synthesized or routed netlist. Every bench variable has a value at
time 0, and no output is judged before the first reset has been released.

Running the bench
-----------------

You build the bench with Verilator 5 from the project root and run one test per entry:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 2 --top-module wqe_tb -Irtl \
     rtl/wqe_pkg.sv rtl/*.sv models/*.sv tb/wqe_ref_pkg.sv tb/wqe_tb.sv
   obj_dir/Vwqe_tb +test=workload +period_ns=1

The clock-gate wrapper instantiates the kit's ICG cell, which the sign-off runner models.
For a build of your own, add a behavioural model of that cell to the file list.

A run prints its progress, an ``ERROR`` line for every failed check with the time, the
core cycle and what was expected against what was seen, and ends with ``BENCH PASS`` or
``BENCH FAIL``. It stops after 20 errors, and a watchdog ends it with ``BENCH FAIL`` at
400,000 core cycles. ``+seed=N`` changes the random stimulus.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - part
     - function
   * - clocks
     - ``clk_core`` at ``+period_ns``, ``clk_reg`` at 5.0 ns with its first rising
       edge at 1.37 ns, so no edge of one clock meets an edge of the other
   * - stimulus timing
     - Inputs change a quarter of a period after a rising edge, test steps run at half a
       period, and monitors sample at three quarters, so the bench has no race with the
       design. Resets are asserted and released away from both clocks' edges.
   * - doorbell driver
     - presents queued doorbells with random ignored bits, back to back or with random
       gaps, and random data while ``db_valid`` is low
   * - host fabric
     - returns each read after 176 to 208 cycles by default, with the data that host
       memory held when the request was taken. Beats of due reads are interleaved at
       random, round-robin beat by beat, or in order. The fabric can hold all
       completions, release held reads one at a time, play a given order of beats,
       insert idle cycles, inject stray beats and set ``cpl_last`` early.
   * - host software
     - keeps a ring per queue, writes random legal WQEs of every segment type, never
       lets a WQE cross a 256-byte boundary or the ring overrun, and rings a doorbell
       after each group of WQEs. Each ring lies in its own 2 MB region, or in two for a
       ring that crosses a region boundary, so a read address names its queue.
   * - register driver
     - one transfer at a time by the port's rules, with random address and data while
       ``reg_req`` is low
   * - monitors
     - take every transfer at the four wide ports into the model and check the rules
       below
   * - reference model
     - contexts, accepted PIs, FI as of the reads seen, outstanding tags, live epoch,
       expected beats and counters, with the doorbell, batch, address and WQE rules

Checks
------

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - read request
     - The address is ``{base, 8'h00} + (FI mod size) * 64`` with the size rule for
       log2 sizes below 2. The batch is at most ``4 - FI[1:0]`` blocks and at most the
       work pending, and a shorter batch must end at a PI that a doorbell carried. The
       tag has the live epoch and is not outstanding, the zero fields are zero, the
       queue is enabled and has work. The bench cannot see when a doorbell's
       read-modify-write takes place, so any PI from the doorbells accepted so far is
       allowed.
   * - segment beat
     - equal in every field to the next expected beat, and no beat beyond them
   * - counters
     - DB_DROPPED, WQE_BAD, CPL_STALE and CPL_UNEXPECTED equal the model's counts at the
       end of each test and after each case that moves them
   * - doorbell outcome
     - A doorbell is judged against every FI that the queue's unseen fetches can have
       reached. In traffic that is any FI up to the newest PI, and a doorbell whose
       outcome depends on it may count either way. With completions held until the
       reads stop, only a tag that the bench has since released can start an unseen
       fetch, so the outcome is known and DB_DROPPED must match it exactly.
   * - held transfers
     - ``rdreq_valid`` and ``seg_valid`` stay high with unchanged data until taken,
       in every mode, except when a core reset withdraws them
   * - core reset
     - ``db_ready``, ``rdreq_valid``, ``seg_valid`` and ``cpl_ready`` are low in the
       cycle in which ``rst_core_n`` is asserted (the bench checks ``seg_valid`` and
       ``cpl_ready`` from the next edge on), and ``rdreq_valid`` and ``seg_valid`` stay
       low until ``db_ready`` rises. It rises at the 258th edge after the first edge that
       samples ``rst_core_n`` high. A beat taken at the edge of the assertion is not
       compared.
   * - register reset
     - ``reg_ack`` is low in every cycle with ``rst_reg_n`` low
   * - idle queues
     - Once a test's traffic has drained, QUEUE_STATUS of every queue in use reads 0
       twice
   * - register port
     - ``reg_ack`` is high for one cycle and only during a transfer. ID, MBIST_FAILED
       and MBIST_RESULT answer within 3 ``clk_reg`` cycles, and the other registers
       within 12 once the core is ready.
   * - MBIST mode
     - ``db_ready`` is low from the fourth ``clk_core`` edge after ``mbist_en`` rises,
       the latest that :doc:`interface` allows. A read request or segment beat already
       on its way may still leave, but none appears after 16 cycles in which
       ``mbist_en`` and the port's ready are both high. ``mbist_done`` rises 2,560 to
       2,620 ``clk_core`` cycles after the acknowledge of the start write.
   * - idle
     - At the end of each phase every posted WQE has left, no read is outstanding, and
       nothing moves for 64 more cycles. STATUS shows ready, the live epoch and the
       outstanding reads.

Tests
-----

The sign-off configuration runs each entry below with ``+period_ns=1`` appended.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - entry
     - stimulus and checks
   * - ``+test=workload``
     - Sixteen queues, four in each bank, random ring sizes and start indexes, mixed
       WQEs of all four segment types, host latency 176 to 208 cycles with interleaved
       completions. The segment rate is measured over 5,000 cycles after a warm-up of
       1,500. Then each bank in turn has eight queues with doorbells back to back, one WQE
       each, and its doorbells plus reads are counted over 2,000 cycles. Every bank must
       reach 490 per 1,000 cycles. Last, 200 doorbells that change no PI ring back to
       back from each of four successive cycles, in bursts of three or four to one bank
       followed by doorbells to the other banks, so that no bank gets more than half of
       them. The port must take them in 204 cycles at most, for each bank in turn.
   * - ``+test=backpressure``
     - Eight queues in four phases, each with random ``rdreq_ready`` and ``seg_ready``
       levels of 20% to 80% drawn again in every cycle, random doorbell gaps and idle
       completion cycles, every beat checked.
   * - ``+test=wrap``
     - Four queues in different banks with rings of 4, 8, 16 and 32,768 blocks step FI
       and PI across the 16-bit wrap (from 0xFFF8, 0xFFFE, 0xFFFC and 0xFFF0 to 0x0004,
       0x0004, 0x0007 and 0x0010) with doorbells at chosen PIs, including the cases FI
       0xFFFE, PI 0xFFFF and FI 0xFFFC, PI 0x0001. The contexts are read back. Four more
       queues then carry random traffic across the wrap. Then, in each bank, a queue
       takes every tag with completions held, and a context write moves its FI to 0x0702
       (ring of 1,024 blocks) or 0xFF7E (ring of 512). A legal doorbell and a test
       doorbell ring back to back from four successive cycles, which meet every phase of
       the bank's frame, with test PIs at FI, FI - 1, FI - 4, FI + size - 1, FI + size
       and FI + size + 1. One read at a time is then released, and a single doorbell
       rings 0 to 15 cycles later, from each of four successive cycles, 64 times. Below
       0x0800 it adds a batch, and FI reaches 0x0800 at the last fetch. Across the wrap
       it carries a PI one block beyond the ring as seen from the FI after the next
       fetch, so it must be dropped. Once the released tag carries its read, QUEUE_STATUS
       must read busy, and scheduled exactly when work is left. These cases put two doorbells, a fetch and then a
       doorbell, and a doorbell and then a fetch of one queue into one frame. Before the
       reads are released, two legal doorbells ring back to back from each of four
       successive cycles, and QUEUE_STATUS must read scheduled and busy after each pair.
       The context written for the test has all reserved bits set, and the final read
       must show them unchanged. Then, in each bank, a queue with every tag in use is set by a
       context write to FI = PI = 0x7FF8 or 0x7FF4 in turn and rung with two blocks of
       work. One read is released and a doorbell moves PI to the next 256-byte block 0 to
       15 cycles later, from each of four successive cycles. Once the released tag
       carries its read, QUEUE_STATUS must read busy, and scheduled exactly when work is
       left. A second queue then rings between this queue's last batch and its next
       doorbell, and the next released tag must carry the second queue's read. Last,
       four queues with rings of 16 and 32 blocks that
       cross a 2 MB boundary carry random traffic. Below the boundary their region
       numbers end in 15, 20, 3 and 0 one bits, so the carry into the upper address bits
       runs that far.
   * - ``+test=bad``
     - Stale (PI 98 at FI 100), oversize (17 blocks on a 16-block ring) and
       disabled-queue doorbells cause no read and move DB_DROPPED. A full ring is
       accepted, and a log2 size of 1 acts as 15. In every bank, a ring of 32,768 blocks
       drops PI 0x3FFF at FI 0x4000 and PI 0xC000 at FI 0x0000. Six bad formats (size 0, size above
       16, ``1 + A + G > S``, inline bytes without inline units, and inline byte counts
       below and above the range) are each followed by a good WQE in the same batch,
       and a WQE runs past the end of its batch. Stray beats with an unknown tag and a
       stale epoch, and an early ``cpl_last``, move the completion counters. A queue
       waiting in the ready FIFO with every tag in use is disabled by a context write,
       and its pop issues no read and clears the scheduled bit. Enabled again and rung
       with the same PI, it fetches the rest.
   * - ``+test=fairness +fault=...``
     - One queue in bank 0 and three in bank 1, 40 batches each. While all four have
       work, no queue may lead another by more than two batches. The ``+fault`` entry puts
       a stuck-at-1 fault into bit 70 (byte group 8) of ``u_ctx_ram3`` at address 57, in
       bank 3, which the test never uses. An MBIST pass at the end must report that bit
       and pass every other macro.
   * - ``+test=reset_core``
     - ``rst_core_n`` for 21 cycles with at least 8 reads outstanding and a doorbell
       waiting. A STATUS read starts in the first ``clk_reg`` cycle after the release,
       the doorbell meets the first ``db_ready`` and is dropped, completions of the old
       epoch are taken and counted as stale and none reaches the segment bus. The core
       registers read 0 and a context reads 0 right after the sweep. Traffic then runs
       again.
   * - ``+test=reset_reg``
     - ``rst_reg_n`` for 6 ``clk_reg`` cycles in mid-traffic. Segment beats keep
       leaving during the reset, ID is read in the first cycle after it, and the epoch,
       the counters and the core registers are kept.
   * - ``+test=reset_min``
     - Each reset at its least length (16 ``clk_core`` cycles, 4 ``clk_reg`` cycles,
       both for 4 ``clk_reg`` cycles) from random traffic. Then each of the three starts
       in every ``clk_reg`` cycle of a context command across the clocks, at a core phase
       that moves with the cycle. A core reset must not lose the command and leaves
       CTX_DATA at 0, and after a register reset a context read must complete. After every reset a fresh queue carries traffic and ID and STATUS
       are read. Last, a register reset starts 11 to 25 ns after ``reg_req`` of a
       context read, in steps of one core cycle, and a context read must complete after
       each.
   * - ``+test=registers``
     - Every register after reset, writes to read-only registers, unlisted and unaligned
       addresses, read-write registers, contexts after the sweep, context round trips
       in every bank with the scheduled bit written as 1 and the reserved bits written
       as ones and then as zeros, other command values, QUEUE_STATUS and the
       outstanding count with completions held, and each counter. Then a context write
       meets a doorbell to the same queue at 24 offsets, and the outcome is checked
       against the order that the read address shows.
   * - ``+test=mbist``
     - After traffic, a start without ``mbist_en`` is refused. ``mbist_en`` rises with a
       read request and a segment beat held on the pins, a start with reads outstanding
       is refused, and the reads drain through the completion port. A start is then
       accepted, a context command during the run is acknowledged, and every result
       reads pass on the registers and pins. A second start follows at once and must
       run and pass. A core reset clears MBIST_CONTROL and keeps
       the results, traffic passes again, and a register reset clears the results.
   * - ``+test=mbist_fault +fault=...``
     - The ``+fault`` list in the design description puts a stuck-at fault into every
       one of the 17 macro models. Within each kind of macro the faults lie in
       different byte groups at different bit positions, so the eight pool macros
       cover all eight groups and the four ready lists all four. Macro 0 has a
       second fault at the same address in byte group 15, and macro 11 a second fault
       that March C- reaches later, at a lower address. Macros 5, 6 and 10 have a second
       stuck-at-1 fault at address 255, which the last read of a run meets. Every macro
       must fail with the first failing address and lowest failing bit that March C-
       meets first. The bench works these out from the ``+fault`` list and rejects a
       fault outside its macro. Results survive a core reset and a register reset
       clears them. Then 32 one-block WQEs pass one at a time through pool slots 0 to
       31, which use only row 0 of each slot, with ones in the first beat of each block
       and zeros in the second. A write and read of pool bank 0 at row 128 instead of
       row 0 would meet the stuck-at-0 fault of macro 9 there. Odd slots carry an
       address unit and even slots do not, so bit 1 of their metadata rows differs, and
       the metadata macro has a second stuck-at-1 fault in bit 1 of row 4, which slot 1
       uses. A second run must then
       report the same results, although the comparators of macros 5, 6 and 10 still hold
       the mismatch of the first run's last read. A
       ``+fault`` list given to any other test adds the same check in an MBIST pass at
       the end of that test.
   * - ``+test=interleave``
     - Eight queues with 16 WQEs each of a control unit and three scatter-gather units
       (three bus beats per two pool beats). Host latency 16 cycles, completions
       round-robin beat by beat over every due read. From the first segment beat to the
       last, the bus must carry at least 900 beats per 1,000 cycles. Then 32 times, with
       ``seg_ready`` low, a slot of WQEs of a control and two scatter-gather units and a
       slot of four control-only WQEs are returned, so that the decoder will read one
       pool bank five times in a row. A one-block slot and the next slot are returned
       with the first's second beat behind the second's first beat in that bank, 2
       cycles before to 13 cycles after ``seg_ready`` rises. Their beats must leave
       intact. Then 24 times, with the first slot built like the second so that the
       decoder always restarts at the same beat, all beats but two are returned while
       ``seg_ready`` is low. From 0 to 11 cycles after it rises, the second beat of a
       later slot and then that of the one-block slot follow into the bank that is read
       five times in a row, on both slot parities. Last, 16 control-only WQEs of one
       block each are returned while ``seg_ready`` is low, and once it rises the bus
       must carry one beat in every cycle until they have left. Then 12 slots of four
       control-only WQEs are returned while ``seg_ready`` is low, so that the decoder
       reads each slot from one pool bank only, and ten reads of another queue are held
       at the host. The bus and the held reads are released together, and ``cpl_ready``
       must stay high through the 48 cycles of the read stream.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - goal
   * - ``segment_beats_per_kcycle``
     - segment beats taken in the 5,000-cycle window of the workload, per 1,000 cycles
     - 900 at least
   * - ``context_rmw_per_kcycle``
     - doorbells taken for bank 0 plus read requests for bank 0's queues in the
       2,000-cycle window, per 1,000 cycles
     - 490 at least
   * - ``mbist_cycles``
     - ``clk_core`` cycles from the sample of ``reg_ack`` for the start write to the
       first sample of ``mbist_done`` high
     - 2,560 to 2,620
   * - ``interleave_segment_beats_per_kcycle``
     - segment beats from the first to the last of the interleave test, per 1,000
       cycles
     - 900 at least
   * - ``cycles``
     - core cycles of the run
     -

A pop of a queue that has no work left clears its scheduled bit without a read and is
not counted in ``context_rmw_per_kcycle``. In the workload every scheduled queue has
work at its pop, so the count holds every read-modify-write of the bank.

ECO 1 bench
-----------

ECO 1 changes the bench by a patch, ``eco/eco1/tb.patch``, which ``make eco1-src``
applies with the RTL patch to copies in ``build/eco1/src/``. The ECO's design description
``eco/eco1/design.json`` names those copies and keeps the twelve runs. Only three expected
values change: ID reads 0x5751_0002 (``ID_VALUE`` in the model, used at five places in the
bench), the model clears a counter on a register write to it, and the write of 0x1234 to
DB_DROPPED in the ``registers`` run now clears it in the model (the read after it still
expects 0). The new tests are written from :doc:`interface` and added to existing runs.

.. list-table::
   :header-rows: 1

   * - run
     - what the patch adds
   * - ``registers``
     - Five rounds that clear each counter with 0, all ones, 0x0000FFFF, 0xFFFF0000 and
       a random word. Each clear is followed at once by a read that must return 0, and
       then all four counters are checked against the model. Writes to ID, STATUS,
       QUEUE_STATUS, MBIST_FAILED, MBIST_RESULT 0 and 16 and to unaligned counter
       addresses, with the counters not 0, change nothing.
   * - ``registers``
     - The same-cycle sweep. A single event is placed 0 to 31 core cycles after
       ``reg_req`` rises, once under a read and once under a clear, from the same count,
       the same ``clk_reg`` phase and the same core cycle modulo 4. The clear must leave
       exactly the events that the read did not see, and the window must start with the
       event seen and end with it missed. This runs on CPL_STALE and CPL_UNEXPECTED (the
       read first misses the event at offset 14), and on DB_DROPPED in all four frame
       phases with one doorbell and with a burst of four, one to each bank, which puts
       two banks' drops in the clear's cycle.
   * - ``registers``
     - 65,537 stale beats, after which CPL_STALE must read 0xFFFF. A clear with a beat
       in its own cycle must leave 1, and two more beats must give 3.
   * - ``reset_core``
     - All four counters are raised before the core reset, which must clear them. Then
       24 core resets, 2 cycles apart, meet a clear of CPL_STALE with 2 stale beats
       during the sweep. A ``reg_ack`` after the sweep means the clear was made again
       and the counter must read 0, and otherwise it must read 2. Both outcomes must
       occur.
   * - ``reset_reg``
     - 48 register resets, one core cycle apart, meet a clear of each counter in turn.
       A completed write must leave 0 and an abandoned one 0 or the count before the
       write. Events after the reset then count on top, and the other counters do not
       change. Both abandoned outcomes must occur.
   * - ``mbist_fault``
     - With the faults' results present, writes to MBIST_FAILED and every
       MBIST_RESULT leave every result unchanged.

On release 1.0's RTL every run of the patched bench fails on the ID, and the
``registers``, ``reset_core`` and ``reset_reg`` runs fail on the counters as well. The
runs take 18.6 s of simulation together (11.6 s before the patch). Both mutant draws
(default and ``--seed 2``) on the patched copy catch 30 of 30 and 20 of 20. They reach
the new logic only through two reset values, so five hand-made mutants of the clears
were run on scratch copies (the clear loses its cycle's stale event, the clear is made
one state late, a saturated counter ignores its clear, the DB_DROPPED clear keeps one
drop or only bank 0's), and the ``registers`` run catches all five.

Some cases are reached only in part. WQE_BAD is not swept at cycle precision, because
its event comes from decoding a completed read, whose timing depends on pool and
decoder state that the bench cannot hold equal between the read and the clear. It is
covered by the other clear tests. The DB_DROPPED sweep reaches the clear's own cycle in
2 of the 4 frame phases, since drops land only on some frame cycles, and puts at most
two drops there, never three or four. Only CPL_STALE is driven to 0xFFFF. The clear
against a core reset is checked on CPL_STALE only, since for the other counters the
reset alone explains a reading of 0.

ECO 2 bench
-----------

ECO 2 adds to the bench by a patch, ``eco/eco2/tb.patch``, which ``make eco2-src``
applies after ECO 1's patches to copies in ``build/eco2/src/``. The design description
``eco/eco2/design.json`` names those copies and keeps the twelve runs. The new tests are
written from :doc:`interface` and added to existing runs, and a port monitor is added to
every run.

.. list-table::
   :header-rows: 1

   * - run
     - what the patch adds
   * - every run
     - From the acknowledge of a BIST start write until the next core reset,
       ``seg_valid``, ``rdreq_valid`` and ``db_ready`` must stay low.
   * - ``registers``
     - Queues a and a + 1 of one block of four are enabled with 64-entry rings and
       ``rdreq_ready`` is held low. Queue a is rung with 4 entries, queue a + 1 with 12
       30 cycles later, and 60 cycles after that a CTX_COMMAND write disables a + 1.
       QUEUE_STATUS is polled with the reads held, then with the read port open, until
       both bits read 0. From that read on, no read request into the ring of a + 1 and
       no beat of the queue may follow.
   * - ``registers``
     - The status sweep. In each of the four frame phases, 64 steps move a doorbell of
       4 entries one ``clk_core`` cycle later against a QUEUE_STATUS read at a fixed
       time, with a host latency of 20 cycles, so that the status read's context access
       falls in every cycle from the pop through the context update, the wait in the
       request queue and the issue to the data's leaving the pool. A read of both bits 0
       must not be followed by a read request into the ring or a beat of the queue.
   * - ``registers``
     - The issue sweep. In 40 steps the queue's read of 4 entries waits behind two
       other queues' reads with ``rdreq_ready`` low, one QUEUE_STATUS read is made at a
       fixed time, and the read port is released one ``clk_core`` cycle later in each
       step, from 1 to 40 cycles after ``reg_req``, so that the read's issue falls at
       every offset from the status read's context access. A read of both bits 0 must
       not be followed by a read request into the ring or a beat of the queue.
   * - ``mbist``
     - Runs abandoned by ``mbist_en`` 50 and 2,400 cycles after the start, with
       ``seg_ready`` and ``rdreq_ready`` high and a doorbell offered. The ports must stay
       closed for 3,000 cycles after ``mbist_en`` falls, and after a core reset traffic
       through a fresh queue must pass the model.
   * - ``mbist_fault``
     - With the run's faults planted, 36 runs, each from a full reset, take a core
       reset of 16 cycles at offsets from 24 cycles before to 11 cycles after the end of
       the first run, 0.3 of a cycle off the edge. Whenever ``mbist_done`` rises,
       ``mbist_fail``, MBIST_FAILED and all 17 MBIST_RESULT registers must give the full
       report, and when it stays low, ``mbist_fail`` must stay low too.

On release 1.1's RTL exactly the three runs that hold these tests fail: ``registers``
(QUEUE_STATUS reads 0 with 4 reads outstanding and a read of the ring follows, 4 steps
of each sweep phase read 0 before beats of the queue, and every step of the issue sweep
from a release 20 cycles after ``reg_req`` on reads 0), ``mbist`` (``db_ready`` rises 3
cycles after ``mbist_en`` falls, at both abandon times) and ``mbist_fault`` (offsets
2,551 to 2,560 from the bench's sample of ``reg_ack`` raise ``mbist_done`` with empty
results). On the mended RTL all twelve pass, and the runs take about 24 s of simulation
together.

Thirteen hand-made mutants of the mend were run on scratch copies, each through all
twelve runs. The bench catches twelve: each term of the busy search but one, the
request queue's entries counted at one too many or from the write pointer, the
core-ready flag not cleared by a run, the decoder not gated by it, register accesses
gated by it, and the comparators of each wrapper cleared by a core reset again. The
issue sweep was added for the issuer's issue record, which the first tests missed, and
on the mended RTL of that time it found the request queue's entries counted wrongly
after a pointer wrap (the distance from the read pointer had been widened before it
could wrap). The one mutant left is the busy search without the fetch result stage. It
cannot change an output: a status read takes its busy bit from the cycle in which its
own context access returns its result, and a bank returns one result a cycle, so a
fetch of the same queue is never in that stage then.

These tests have limits. The status sweep uses one batch of 4 entries, a single fetch,
at one host latency, and a queue that stays scheduled across several fetches is held
only by the disable test. The issue sweep meets the issuer's issue record at one step
only, since that stage lasts one cycle, and relies on the fixed alignment of the
register port to the core clock in the bench. The BIST monitor starts at the start write's acknowledge, a
few cycles after the core accepts the start, where the older ``mbist_en`` checks hold
the ports. Only two abandon times are tried, and none near the end of a run. The reset
sweep uses one reset length and one fraction of a cycle, and a lost run is judged at the
pins only.

Limits
------

Release 1.0's bench does not reach the saturation of the 16-bit counters, which would
take 65,536 events (ECO 1's bench does, on CPL_STALE). It runs only the default ``TAGS``, since it overrides no parameter. The six and
seven-cycle latencies from pool read to segment bus are not visible at the pins and are
asserted in the RTL, and the bench checks the rate that they allow. A BIST run reports
one failing bit for each macro, so the fault run checks the failing-bit search of each
macro in one byte group only, and the fairness run checks ``u_ctx_ram3`` in a second
one. Resets are released away from clock edges, so the synchronizers are not driven into
metastability. A context command during an MBIST run is checked only for its
acknowledge.

A pool row address that is wrong in the same way at every write and read shows at the
pins only where it meets a listed fault that opposes the data. The fault run finds bit
7 of bank 0's row address inverted and bit 0 of bank 1's, and no other row bit. The row
prefetch count shows only as one missing beat when the decoder restarts from a full
prefetch on rows of one segment beat each, which the last part of the interleave test
sees as 16 beats in 17 cycles.

The hold that keeps the decoder off a slot while one of its pool writes still waits in
a bank queue shows at the pins only in the second sweep of the interleave test, at one
offset. The slot's last write must wait behind another write while one bank is read five
times in a row. The write ahead must come from an odd beat, because an even beat also
writes slot metadata, which holds off the row prefetch and so delays the decoder as much
as the write.

The default draw and those of ``--seed 2`` and ``--seed 3`` catch every mutant. Of the
``--seed 4`` draw, two mutants survive. One loads the BIST mismatch and address registers
of ``u_pool_ram1`` in every cycle instead of only after a checked read. They are used only
in the cycles after a checked read, so the mutant changes no output. The other lets a
register reset set the register side's record of a seen BIST end to the synchronized
end flag instead of to 1. It changes only whether a run whose end reaches the register
side at the very edge that releases the reset has its results copied, which moves the
boundary of an asynchronous crossing by one ``clk_reg`` cycle, and the specification
does not fix that edge.
