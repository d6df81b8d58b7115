Design review
=============

The plan was reviewed against the requirements by readers who had no part in it, each
working concrete cases through it: ordinary operation, limits and mode changes, and
budgets. Every fault below was shown with a failing case, and the specification in
:doc:`plan` and :doc:`interface` carries its fix. Bench runs are those of
:doc:`verification`. Flow runs are the CI floorplan check and the release sign-off run 015
(``runs/015-release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - One pool beat can yield two segment beats (a control unit and three
       scatter-gather units are two pool beats and three bus beats). Reading one pool
       beat a cycle, the third such WQE leaves 8 cycles after its read and the slip grows
       by a cycle per WQE. Waiting for the decoder's parse instead drops the rate to
       about two beats in three cycles.
     - serious
     - The completion intake parses each WQE as it is written and stores each pool
       beat's segment-beat count in the slot metadata. The pool reader paces its reads
       by these counts.
     - bench workload, with an assertion of the 6 and 7-cycle latencies on every pool
       read
   * - R2
     - Batch sizing as the lesser of PI and the next 256-byte boundary breaks at the
       index wrap. FI 0xFFFE, PI 0xFFFF reads an unposted block and sets FI to 0, so the
       queue then fetches 65,535 stale blocks. FI 0xFFFC, PI 0x0001 gives a 5-block batch
       that overruns its slot.
     - serious
     - The batch is ``min((PI - FI) mod 2^16, 4 - FI[1:0])``, and the new FI is chosen
       between PI and the next boundary by one compare.
     - bench wrap (FI and PI from 0xFFF8 to 0x0004 on several queues)
   * - R3
     - Doorbell PI was never checked. A late doorbell with PI 98 after FI = PI = 100
       gives 65,534 blocks of work, PI 120 on a 16-block ring at FI 100 fetches blocks
       before software rewrites them, and a ring of 2^16 blocks looks empty when full.
     - serious
     - Doorbells with ``(PI - FI) mod 2^16`` above the ring size, or for a disabled
       queue, are dropped and counted. Rings are 2^2 to 2^15 blocks.
     - bench bad (stale, oversize and disabled-queue doorbells, nothing fetched,
       DB_DROPPED counts)
   * - R4
     - A core reset alone leaves reads in flight. After it the tag table is empty and new
       reads reuse tag 0, so an old tag-0 completion fills the new slot and its WQEs
       leave under another queue's number.
     - serious
     - Tags carry an epoch bit that flips at every core reset. Stale completions are
       accepted and dropped. The specification gives the least time between two core
       resets, and a full reset resets the fabric too.
     - bench reset_core (32 reads in flight, completions returned after the release,
       none reaches the segment bus), message model
   * - R5
     - MBIST entry and exit with traffic in flight. Completions taken while the collars
       select BIST are lost, the decoder sends BIST patterns as segments, and after a run
       the ready-list pointers and context bits are meaningless.
     - serious
     - MBIST is offline. While ``mbist_en`` is high the functional ports are closed, a
       run starts only with no read outstanding, the collar select is ``mbist_en`` with
       the run state, results go to ``clk_reg`` registers that only ``rst_reg_n``
       clears, and a core reset is required before functional use.
     - bench mbist (start refused while reads are outstanding, run and results, core
       reset, traffic again)
   * - R6
     - The kit's fakeram models OR each write into the old word and drive unknown data
       when not enabled. The reset sweep leaves contexts unknown, March C- fails on every
       macro, and FI 0x0003 written over 0x0004 stores 0x0007.
     - serious
     - The project simulates the macros with its own models, which write plainly and
       drive unknown data in a cycle without a read.
     - bench mbist and mbist_fault (a fault in each macro's model reported against that
       macro), four-state reset simulation
   * - R7
     - If the wide output register's enable used the registered ready, a beat on the bus
       when ``seg_ready`` falls would be overwritten or sent out of order.
     - serious
     - The ready pin goes to one skid-full flip-flop, the pins are driven through a 2:1
       mux between output and skid registers, and upstream logic stalls on the
       registered ready.
     - bench backpressure (random ``seg_ready`` and ``rdreq_ready`` in every cycle,
       checked beat by beat)
   * - R8
     - The 53% outline at 1.5:1 is about 241 um wide, narrower than the macro band with
       14-um channels and its own metadata channel (about 243 um), and it shrinks further
       if the cell area comes in low.
     - serious
     - Channels of 12 um make the band 230.84 um, the least core width, which the outline
       at RTL freeze keeps.
     - CI floorplan check (macros inside the core, no overlap, channel widths, pin
       sides), outline derivation in :doc:`plan`, sign-off ``macros`` and ``goals``
       (die_area_um2 46,537), release run 015
   * - R9
     - Output budgets seemed to leave no room for clock insertion delay (420 ps from the
       clock pin to the ``seg_*`` pins against 300 to 360 ps of insertion).
     - not a fault
     - Port budgets count from the mean clock arrival at the registers, so insertion is
       not part of them. Port registers must be within 30 ps of that mean.
     - sign-off ``clocks`` (port registers within 27.8 ps of the mean at SS) and
       ``slack`` at every corner, release run 015
   * - R10
     - Hold at the macro inputs at FF needs about 63 ps against 45 to 54 ps on the
       shortest paths, at about 1,350 pins.
     - minor
     - About 2,000 delay cells are allowed for in the area.
     - sign-off ``slack``, hold at FF in every mode (+6.9 ps), release run 015
   * - R11
     - The reset sweep in the four-cycle frame takes 512 cycles, not 256.
     - minor
     - The sweep writes every bank in every cycle.
     - bench reset_core and reset_min (the cycle at which ``db_ready`` first rises)
   * - R12
     - Round-robin over four fixed lists is not round-robin over queues. A lone queue in
       list 0 takes 50% of batches against 17% for each of three queues in list 1.
     - minor
     - The four list macros form one FIFO striped over them, so pop order is push order.
     - bench fairness (uneven queue numbers, batches counted per queue)
   * - R13
     - A register reset alone cleared the live epoch. Reads outstanding in epoch 1 were
       then judged stale, their tags never retired and the engine hung.
     - serious
     - The epoch clears only while both resets are asserted together.
     - bench reset_reg, message model
   * - R14
     - Closing the completion port for MBIST left reads outstanding for ever, so every
       start was refused, and the resets around the test made old completions look
       current.
     - serious
     - The completion port stays open in MBIST mode, retiring tags and discarding data.
       The least time between core resets counts only cycles with ``cpl_ready`` high.
     - bench mbist, message model
   * - R15
     - Disabling or rewriting a queue still in the ready FIFO caused reads of freed ring
       memory or duplicate FIFO entries.
     - serious
     - Register writes never change the scheduled bit, a pop of a disabled or empty queue
       clears it without a read, and QUEUE_STATUS shows scheduled and busy.
     - bench bad and registers, context pipeline model
   * - R16
     - Interleaved completions bunched on one pool bank and held the decoder near 0.77
       beats a cycle.
     - serious
     - Beat b of slot s goes to bank ``b[0] ^ s[0]``, and each bank has its own write
       queue.
     - bench interleave
   * - R17
     - A fetch popped just before ``mbist_en`` rose held its tag in the request queue
       until the mode ended, so the outstanding count never reached zero and every BIST
       start was refused.
     - serious
     - Fetches already popped are sent in MBIST mode and drain like any other read. No
       new pop starts in that mode.
     - bench mbist, message model
   * - R18
     - With the register port, then fetches, then doorbells first in both slots of a
       frame, a stream of fetches to one bank held that bank's doorbells off, and
       ``db_ready`` fell for every bank meanwhile.
     - minor
     - Slot A prefers a fetch and slot B a doorbell.
     - context pipeline model, bench workload (500 RMWs per 1,000 cycles)

ECO 1
-----

ECO 1 (clearing counters, ID revision 2) was reviewed in the same way by a reader who
had no part in it, against :doc:`interface`, the RTL patch ``eco/eco1/rtl.patch`` and
release 1.0's routed layout with the ECO (run 016, ``runs/016-eco1.rst``). The logic
was found correct. The faults are of the layout and of the specification's wording.
E7 came later, from the clock transition of run 018's layout (``runs/018-eco1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A drop on bank 0 at SS reaches ``db_dropped[2]`` through 18 small copied gates
       (sum of four drops, 17-bit add, saturation, clear) and misses setup by 52.4 ps,
       where release 1.0 had +146 ps on the same endpoint.
     - serious
     - Size the copied cone ahead of routing with a 50 ps margin
       (``flow/eco1_place.tcl``). Met on run 017's layout: the cone is no longer among
       the worst paths (worst setup +41.1 ps at SS).
     - signoff slack, runs 017, 018 and 019 (passes)
   * - E2
     - 22 pins over the 320 ps slew limit at SS, on the register-port address nets in
       ``clk_reg`` that the new ID read logic loads: ``u_control.access_addr[1]`` drives
       28.8 fF at 373 ps, and a decode net went from 9 to 14 loads.
     - serious
     - A buffer beside the driver before the new loads of each start-cell net that
       reads over 300 ps at placement parasitics (six nets, ``flow/eco1_place.tcl``).
       Met on run 017's layout: no pin over, worst 315.3 ps.
     - signoff electrical, runs 017, 018 and 019 (passes; worst 310 ps in run 019)
   * - E3
     - The output path from the core reset to ``seg_valid``, release 1.0's logic, misses
       setup by 42.4 ps after the ECO rerouted every net on fresh guides.
     - serious
     - Route only the changed nets, every other net keeping release 1.0's wires
       (``flow/eco1_route.py``), with the core reset's new loads buffered beside its
       flop. Met on run 017's layout; the path is no longer among the worst.
     - signoff slack, runs 017, 018 and 019 (passes)
   * - E4
     - A clear made before a core reset, then a live-epoch beat for a tag that is not
       outstanding during the sweep: CPL_UNEXPECTED reads 1, where the clear-and-reset
       row said 0 plus stale beats only.
     - minor
     - The row now names the beats that each completion counter can count during the
       sweep.
     - review simulation of the patched RTL; bench reset_core checks CPL_STALE only
   * - E5
     - "A write to the four counters clears them" reads as one write clearing all four.
     - minor
     - Reworded: a write to one of the counters clears that counter.
     - bench registers (each clear leaves the other counters as the model has them)
   * - E6
     - The same-cycle rule cannot be checked from the ports as written: no latency from
       an event to its count and no definition of transfers started alike.
     - minor
     - The interface defines started alike and says that the rule is checked against a
       read started alike.
     - bench registers (read-against-clear sweep)
   * - E7
     - The ECO's routing held the clock tree's nets at the LEF's spacing, not at their
       non-default rule's double spacing: rerouted wires ran on the next track beside
       45 such nets, 40 um of them beside the ``clk_reg`` trunk ``net7666`` on M4, whose
       driven pin ``wire7665/A`` read 79.3 ps of clock transition at SS against the
       limit of 80 (68.5 ps in release 1.0).
     - serious
     - In the scratch routing session each held wire of a net with a non-default rule,
       from M3 up, gets a special box widened by the rule's extra spacing
       (``flow/eco1_route.py``). Met on run 019's layout: 2 such nets with 0.1 um on
       the next track, worst clock transition 70.0 ps at SS, as in release 1.0.
     - ``make check-clock-slew`` and ``build/eco1/final/ndr.txt``, run 019

ECO 2
-----

ECO 2 mends three faults of release 1.1's logic and one gap in its constraints. Each
logic fault is held by a test that fails on release 1.1's RTL and passes on the mended
RTL (:doc:`verification`). ECO 2 is laid out anew by the release flow rather than as a
change to release 1.1's layout (``runs/020-eco2.rst`` gives the reasons), and that
layout, release 1.2, is signed off (``runs/021-eco2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - With ``rdreq_ready`` low, a queue disabled after its fetches had updated FI read
       QUEUE_STATUS 0 while STATUS counted its reads as outstanding, and its reads were
       issued after software had been told that it could free the ring. The busy bit
       came from pool slots alone, which a read takes only at its issue.
     - serious
     - The busy bit also covers a fetch from its context update through the fetch
       result register, the request queue, the issue record and the back unit's copy
       of it, each matched against QUEUE_SELECT and registered with the slot search,
       so that it has no gap before the slot is taken (``eco/eco2/rtl.patch``).
     - bench ``registers``
   * - F2
     - After ``mbist_en`` fell in the middle of a BIST run, the doorbell, read-request
       and segment ports reopened before any core reset, and the decoder sent beats
       built from the overwritten pool.
     - serious
     - The core-ready flag, which gates doorbells and fetches, falls when a run starts
       and rises again only after the sweep of the next core reset, and it now also
       gates the decoder's pool reads. Register accesses still wait for the sweep alone.
     - bench ``mbist``
   * - F3
     - A core reset shortly after a BIST run ended raised ``mbist_done`` with
       ``mbist_fail``, MBIST_FAILED and MBIST_RESULT at 0, because the reset cleared
       the comparators' results before the register side copied them.
     - serious
     - A core reset no longer clears the comparators' results, which the next run's
       start clears, so a reset near the end of a run either loses the run or keeps its
       results.
     - bench ``mbist_fault``
   * - F4
     - ``scan_en`` was a constant in every mode, so its paths to the scan flops' SE pins
       and the clock gates' test enables had no setup or hold check at any corner, in
       the block or in its hand-off views.
     - minor
     - ECO 2's shift constraints leave ``scan_en`` free with its 4 ns input budget, and
       the flow repairs and sign-off times it in shift mode at SS, TT and FF.
     - signoff slack and ``make eco2-scan-en``, run 021
