Release 1.0
===========

The release run built commit 9ff427f from a clean clone, every stage from synthesis to
the GDS, and signed it off with the release bars. Only the post-route repair changed
from the flow of run 014: it now swaps LVT cells to their RVT twins until every hold
slack is at least 6 ps (``ECO_HOLD_MARGIN``), as long as setup stays at least 30 ps
clear (``ECO_SETUP_FLOOR``), where before it acted only on a failure. The RTL, the
outline (263.412 x 176.670 um, die_area_um2 46,537), the constraints and the bench are
those of run 014.

How it was run
--------------

::

   git clone <working tree> wqe-release      # at 9ff427f, nothing changed after the clone
   ln -s <cache folder> build
   make signoff SIGNOFF_FLAGS="--release --record"
   signoff run signoff/wqe_engine.toml --release --out build/signoff/release

``make signoff`` rebuilds every stage (content stamps, none present in a new clone),
writes the hand-off views, runs ``signoff run signoff/wqe_engine.toml --out
build/signoff/full $(SIGNOFF_FLAGS)`` and then ``make check-own``. Its sign-off step
stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``: the command does not record in a release run. The
target went on to ``make check-own`` and so ended with a failure status. The release
sign-off was then run by itself on the same build, as the second command above. Its
first start found no locked limits beside the clone (``lock`` N/A), so it was stopped
after 20 seconds and started again with them in place; the run below compared them
(``lock`` PASS). 8 threads in every flow stage, as in every run since 008.

The flow started at 03:07:55 and its last stage ended at 05:44; the project's own
checks ended at 05:52:35, and the release sign-off ran from 05:47 to 06:06:50.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis, floorplan, scan swap, placement, stitching
     - 7 minutes
     - 2.2 GB
   * - clock trees with repair
     - 9 minutes
     - 3.2 GB
   * - global route with repair (16 ps hold margin)
     - 37 minutes
     - 3.3 GB
   * - detailed route
     - 68 minutes
     - 27.3 GB
   * - post-route repair (extraction, timing, 5 swaps)
     - 8 minutes
     - 3.2 GB
   * - final, GDS, stage reports at SS, TT and FF, views
     - 29 minutes
     - 4.0 GB
   * - sign-off with the release bars (a run of its own, at the same time as the
       last minutes of the checks below)
     - 20 minutes
     - not measured
   * - project's own checks (``make check-own``)
     - 8 minutes
     - not measured

Verdict
-------

``signoff run signoff/wqe_engine.toml --release --out build/signoff/release`` on the
clone's build, 1,186 s::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  size, structure, design, bench (16 of 16), crossings, coverage, placement,
         equiv, gatesim (24 of 24), mutants, routing, parasitics, grid, corners,
         slack (63 of 63), power, rtl, drc, ir, macros, exceptions, clocks (24 of 24),
         constrained, sdc, electrical (19 of 19), lvs (7 of 7), goals, record (20 of 20)
   figures: ... setup_slack_ns=0.040532 hold_slack_ns=0.006907 ...
   SIGNOFF PASS wqe_engine: 30 passed; not applicable: frozen, antenna, levels, faults

N/A: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no
antenna rules), ``levels`` (no hardened block among the macros), ``faults`` (no
project fault is listed).

``signoff/pending`` is empty. ``rebuilt`` compared the committed views in ``views/``
(LEF, Liberty at SS, TT and FF, SDC of each mode) with those the run built: 7 of 7
equal. ``record`` compared the run's figures with ``runs/signoff.csv`` of run 014 and
found all 20 within 2%. The slack figures were then written to ``runs/signoff.csv`` by
``signoff run --only slack --record`` on the same build, in a run of their own.

``make check-own`` in the same ``make signoff`` passed on the final database (every
check ends in PASS, the final utilization is measured only)::

   XRESET PASS
   slvt: SLVT share 0.2% against a limit of 32.0%
   SLVT PASS
   CHAINS PASS
   SCAN SHIFT PASS                 (20 chains of 771 to 772 flops, 0 wrong bits)
   util: 52.8% in build/flow/cts/wqe_engine.odb, within 52.0% to 54.0%: UTIL PASS
   util: 53.6% in build/flow/final/wqe_engine.odb: UTIL MEASURED
   clock slew: func  SS  22391 pins, worst  70.0 ps at clkbuf_leaf_593_clk_core_regs/A (buffer), limit 80 ps, PASS
   clock slew: func  TT  22391 pins, worst  66.9 ps at wire7665/A (buffer), limit 80 ps, PASS
   clock slew: func  FF  22391 pins, worst  67.0 ps at wire7665/A (buffer), limit 80 ps, PASS
   CLOCK SLEW PASS                 (the same in mbist and shift)
   PINS PASS                       (835 pins; VDD and VSS on M9 only)
   check-own: PASS

Timing
------

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - func
     - +40.5
     - +144.9
     - +194.5
     - +13.7
     - +11.5
     - +6.9
   * - mbist
     - +40.5
     - +144.9
     - +194.5
     - +13.7
     - +11.5
     - +6.9
   * - shift
     - +912.5
     - +939.4
     - +953.1
     - +13.7
     - +11.5
     - +6.9

TNS is 0 in every mode and corner. Setup is the worst of register, output and
recovery checks; the worst output is ``seg_data[254]`` at SS (+49.4 ps) and
``seg_data[253]`` at TT and FF.

What differs from run 014
-------------------------

Only hold. The repair stage swapped to RVT the five LVT flip-flops that launch the five
worst hold endpoints of run 014::

   eco: func tag_release_valid$_SDFF_PN0_ to RVT, hold at u_back.u_intake.g_tag[12].blocks[0]$_DFF_P_/SI +1.7 to +13.7 ps, setup +40.5 ps
   eco: func u_back.u_intake.bad_event$_SDFF_PN0_ to RVT, hold at u_back.u_intake.g_tag[23].blocks[2]$_DFF_P_/SI +3.1 to +12.1 ps, setup +40.5 ps
   eco: func u_back.issue_queue[8]$_SDFF_PN0_ to RVT, hold at u_back.u_slots.g_slot[33].queue_number[8]$_DFF_P_/D +4.2 to +12.9 ps, setup +40.5 ps
   eco: func u_front.u_ready.stage_read[0]$_SDFF_PN0_ to RVT, hold at u_back.u_slots.g_slot[9].queue_number[5]$_DFF_P_/SI +4.4 to +11.9 ps, setup +40.5 ps
   eco: func u_back.u_decoder.g_lane[0].data[171]$_DFF_P_ to RVT, hold at u_back.u_decoder.g_lane[0].data[66]$_DFF_P_/SI +5.2 to +14.4 ps, setup +40.5 ps
   eco: nothing fails after the swaps, worst hold 6.9 ps, no wire changes

Worst hold went from +1.7 to +6.9 ps at FF, +4.2 to +13.7 ps at SS and +7.2 to +11.5
ps at TT; setup, clocks, power and every other figure are those of run 014. The
margin is held because flat timing of a top with both copies has read hold inside a
block 4 to 6 ps worse than the block alone (``doc/flow.rst``). No wire changed:
``build/flow/final/wires.txt`` gives 72,325 nets with their wires kept, 0 changed,
and the cell counts are unchanged (72,322 placed, 53.6% utilization). No committed
view changed, since none of the five flip-flops is a port register.

Repeatability
-------------

In the working tree the clock-tree and routed databases are those of run 014 (flow of
d11cf33, whose stage inputs up to routing are those of 9ff427f), and the final one was
built there from them by the flow of 9ff427f. All three have the SHA-256 of the
release build's (``979e6516...`` after the tree, ``151165ff...`` routed,
``e07c5aeb...`` final). The
two GDS files differ only in the date fields of their library and structure header
records (115 records). The flow therefore repeats exactly at 8 threads, and the
figures of runs 014 and 015 that do not involve the repair are the same layout's.
Before the release build reached sign-off, ``signoff run --release`` on the working
tree's final database (build/signoff/prerelease, with 6 cores while the release build
routed) also gave SIGNOFF PASS with 30 passed; its figures equal the release run's
except the simulator's run time.

Worst paths
-----------

``make worst`` on the final database of the working tree, which is bit-identical to
the release build's (above). The ten worst setup paths at SS are those of run 014
(``runs/014-signoff.rst``), led by the bank-2 context bypass at +40.5 ps. Hold at FF,
every mode::

   Hold, func mode at FF, worst slack 6.9 ps
   rank   slack end <- start
      1     6.9 u_back.u_intake.g_tag[12].blocks[0]$_DFF_P_/D <- u_back.issue_blocks[0]$_SDFF_PN0_/QN
      2     7.2 u_back.u_intake.g_tag[6].blocks[0]$_DFF_P_/D <- u_back.issue_blocks[0]$_SDFF_PN0_/QN
      3     7.3 u_back.u_intake.g_tag[13].blocks[0]$_DFF_P_/D <- u_back.issue_blocks[0]$_SDFF_PN0_/QN
      4     7.4 u_back.u_formatter.entry[1225]$_DFF_P_/SI <- u_back.u_formatter.u_out.main_data[121]$_DFFE_PN_/QN
      5     7.7 u_back.u_intake.g_tag[7].blocks[0]$_DFF_P_/D <- u_back.issue_blocks[0]$_SDFF_PN0_/QN
      6     8.0 u_back.u_formatter.entry[279]$_DFF_P_/SI <- u_back.u_formatter.u_out.main_data[1]$_DFFE_PN_/QN
      7     8.0 u_back.u_formatter.entry[711]$_DFF_P_/SI <- u_back.u_formatter.u_out.main_data[159]$_DFFE_PN_/QN
      8     8.1 u_back.u_slots.g_slot[20].queue_number[6]$_DFF_P_/SI <- u_back.meta_write_valid$_SDFF_PN0_/QN
      9     8.2 u_front.result_base[50]$_DFF_P_/SI <- u_front.u_ctx_ram0.mismatch_q[127]$_DFFE_PP_/QN
     10     8.2 u_back.u_formatter.entry[1373]$_DFF_P_/SI <- u_back.push_data[23]$_DFF_P_/QN

Every endpoint is above the 6 ps margin after the five swaps, so the stage made no
more.

Other figures of the run
------------------------

Port registers within 27.8 ps of the mean arrival (clk_core at SS; limit 50 ps),
clk_core insertion 358.5 ps mean at SS, clock slew 49.2 ps at TT as sign-off measures
it, 0 router violations and 0 opens of 72,325 nets, DRC clean (the deck's 258 rules ran on
98 of the die's 486 windows; 55,271 markers lie in 17 rules that stock blocks break
too, and are not judged), LVS pass (metal and vias traced, no devices extracted), IR drop 1.38% (9.69 mV) on VDD and 1.26% on VSS at 105.9 mW (an estimate, since
the macros' views are typical), 52,749 cells after synthesis, coverage 99.6% of lines
and 99.0% of branches, mutants 30 of 30 and 20 of 20, gate simulation of all 12 tests
on both netlists, each from three random initial states and from all ones.
