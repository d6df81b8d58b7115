ECO 1 on release 1.0
====================

ECO 1 makes a register write clear each of the four error counters (DB_DROPPED,
WQE_BAD, CPL_STALE, CPL_UNEXPECTED) and raises the ID to revision 2 (0x5751_0002), as
``doc/interface.rst`` specifies. It is an all-layer ECO on release 1.0's signed-off
layout: release 1.0 has no spare cells, so new cells go into free sites while every
existing cell keeps its place, and any layer may change. The outline, the pins, the pin
order and the abstract stay as they are.

The RTL and bench changes are the patches ``eco/eco1/rtl.patch`` and
``eco/eco1/tb.patch``, which ``make eco1-src`` applies to copies in ``build/eco1/src``.
The RTL patch adds one combinational clear per counter, decoded in the core registers in
the cycle that sets the acknowledge, and no register. The stage is ``make eco1``
(``doc/flow.rst``), at 8 threads, on the final database of release 1.0 that ``make
final`` rebuilds from the frozen RTL.

The cone
--------

``flow/eco1_cones.py`` compared the release netlist with the resynthesized one at all
17,522 endpoints (register inputs, macro inputs and output ports)::

   eco1: 14 unnamed registers paired
   eco1: 17522 endpoints compared, 6241 differ in structure
   eco1: Found 6241 $equiv cells in equiv:; Of those cells 6175 are proven and 66 are unproven.
   eco1: 66 endpoints changed
   eco1: cone of the changed registers: 328 gates resynthesized, 276 in the release netlist
   eco1: 36733 release nets can be reused
   eco1: cells added: 295
   eco1: cells removed: 236
   eco1: 469 nets to route, 2878 edits written to build/eco1/cones/cones.tcl

Synthesis restructured a third of the design between the two runs, although only the
counters changed, so the structure alone would have copied 6,241 cones. Yosys proved
6,175 of them equal, and the 66 left are exactly the D inputs of the 64 counter bits and
of ``reg_rdata[0]`` and ``reg_rdata[1]``, the two bits in which the ID differs. Their
resynthesized cone has 328 gates. The copy stops at 33 nets of the release netlist that
compute the same logic, so it adds 295 gates. It sweeps 236 cells of the old cones
that nothing else reads, gates of the release netlist and 6 buffers that placement had
added to them. The patch changes the pins of 469 nets: 295 new ones, 146 existing ones that gain
or lose a pin, and 28 that lost a pin to the sweep.

The goals of ``signoff/wqe_engine_eco1.toml`` follow from this cone. ``cells_added`` is
at most 328, the resynthesized cone, since the copy never adds more than the cone. Any
cell that a repair adds must fit in the 33 that reuse saved. ``nets_rerouted`` is at most
938, the 469 nets of the patch and one neighbour for each, which the router may move to
make room.

Placement
---------

The 295 new cells were legalized with every start cell locked and a site of padding
beside each new cell. All found a site, with a largest move of 11.0 um from the centre
of their pins. ``[frozen]`` on the placed database passed ports, pins, pin order,
outline and clock tree. Placement failed only on the 236 removed cells, which are now
listed under ``except`` by ``scripts/eco1_except.py``.

Detailed routing
----------------

Routing only the changed nets did not finish. These attempts were made, in order:

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - violations after pass 0, 1
     - end
   * - 1
     - the 441 patch nets, incremental global route in a new session
     - 2,605, 983
     - DRT-1231 in pass 2, after 36 minutes
   * - 2
     - a full global route before the incremental one, padding for new cells
     - 2,651
     - stopped in pass 1, same profile
   * - 3
     - the 28 nets that lost a pin to the sweep added (469 nets)
     - 2,500
     - stopped in pass 1, same profile
   * - 4
     - the wires of 238 more nets dropped: those under the checker's marks
     - 3,714, 1,013
     - DRT-1231 in pass 2, after 45 minutes
   * - 5
     - attempt 4 with the net of the failing pin dropped as well
     - no DRT-1231 in pass 0
     - stopped at 80% of pass 0 for attempt 6
   * - 6
     - every signal wire dropped, the guides of the global route kept
     - 19,867
     - see below

Both stops named the same pin, on a net that the patch does not touch, 38.7 um from the
nearest new cell::

   [ERROR DRT-1231] Pin u_back.u_pool.g_bank\[0\].entry_data\[278\]$_DFF_P_/SE does not have access point

The router computes pin access points only for nets that it must route. A net that still
has its wires has none, and when a later pass rips such a net up to clear a violation,
the router stops on its first pin in the region. With the net of that pin unrouted from
the start (attempt 5), pass 0 routed it, so the pin itself can be reached.

The violations come partly from release 1.0's own wires as the router reads them back.
``drt::check_drc`` on release 1.0's routed and final databases gives 115 marks in a
100 x 70 um window of each (``Lef58EolKeepOut``, ``Metal Spacing``, ``Corner
Spacing``), and 758 marks on 274 nets over the whole die of the placed ECO database,
where the router's last pass in release 1.0 had found none. Those marks are notches
and end-of-line spacings of 8 to 18 nm. The router works on every one of them, and the
rip-ups that they cause reach nets far from the change.

Attempt 6, which the stage now makes, drops every signal wire and keeps the guides, as
the block's own detailed route does. No net then has wires without pin access. The
cost is that every net is routed again, so ``nets_rerouted`` is far above the cone's
bound.

Attempt 6 routed clean in 68.5 minutes at 8 threads (peak 26.7 GB), about the time of
release 1.0's own detailed route, with violations after each pass of 19,867, 1,681, 838,
22 and 0 (release 1.0: 19,467, 1,656, 825, 16, 0). ``[frozen]`` on this routed database
passed all seven items, placement with the 236 listed removals::

   pass ports, pins, pin_order, outline, clock_tree: 0 changes
   pass placement: 0 changes
   note: placement: frozen.except allows 236 changes
   pass cells_added: 295 (at most 328)
   fail nets_rerouted: 27806 (at most 938)

The router was given every signal net (71,877 had their wires dropped in the routing
session, besides the patch's 469), and 27,806 came out with other wires than release
1.0's. The goal on ``nets_rerouted`` stays in ``signoff/pending``.

Timing after routing
--------------------

The release flow's post-route repair timed the routed database with its extraction
(``FLOW=build/eco1 flow/eco.tcl``)::

   eco: before func  setup  -52.4 ps,    3 failing  hold    4.7 ps,    0 failing  22 slew or load misses
   eco: before mbist setup  -52.4 ps,    3 failing  hold    4.7 ps,    0 failing  22 slew or load misses
   eco: before shift setup  912.0 ps,    0 failing  hold    4.7 ps,    0 failing  22 slew or load misses
   eco: func u_back.issue_blocks[0]$_SDFF_PN0_ to RVT, hold at u_back.u_intake.g_tag[12].blocks[0]$_DFF_P_/D +4.7 to +12.5 ps, setup -52.4 ps
   eco: repair in func
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_core_reset.stages\[1\]$_DFF_PN0_/QN' and net 'rst_core' at grid (2565, 93195): found route to 1 pins, expected 7

The worst setup paths at SS (``scripts/worst_paths.tcl`` on the same database and
extraction)::

   rank   slack levels  path
      1   -52.4   18    u_front.u_bank0.result_dropped$_SDFF_PN0_/QN -> db_dropped[2]$_SDFF_PN0_/D
      2   -42.4    5    u_core_reset.stages[1]$_DFF_PN0_/QN -> seg_valid
      3   -34.6   18    u_front.u_bank0.result_dropped$_SDFF_PN0_/QN -> db_dropped[1]$_SDFF_PN0_/D
      4   +20.8   11    u_core_reset.stages[1]$_DFF_PN0_/QN -> front_results[17]$_SDFFE_PP0P_/D

Three causes show. The DB_DROPPED cone went in as synthesized, in gates of the smallest
drive, through an 18-gate chain that adds the four banks' drops, saturates and clears
(release 1.0 had +146 ps on these endpoints). The 22 slew misses are on register-port
address nets in ``clk_reg``, which the new ID read logic of ``reg_rdata[1:0]`` loads more
heavily: ``u_control.access_addr[1]`` drives 28.8 fF at 373 ps, and one decode net went
from 9 to 14 loads (found by the review of the change, ``doc/design_review.rst``). The
path to ``seg_valid`` is
release 1.0's logic, unchanged, but rerouted: its wires now cost 42.4 ps more than the
+40.5 ps of margin it had. Release 1.0's worst setup slack was +40.5 ps and its worst
hold +6.9 ps at FF (run 015).

The post-route repair's own routing path then stopped in ``repair_design`` with
RSZ-0074 on the core reset net, as it had on the release's routed databases. The
stage was not repaired further. Run 016's final database was then written by
``flow/final.tcl`` from the routed database by hand, and ``make eco1`` now does the same
when the repair stops, with a message, so that ``make signoff`` reaches the ECO's
sign-off.

A repair ahead of detailed routing was added to ``flow/eco1_place.tcl``: the new cells
are sized at placement parasitics with a 20 ps setup margin and every start cell kept
as it is. At placement parasitics it raised the DB_DROPPED path to +28.7 ps by sizing
its last gates (9 cells resized). ``repair_design`` could not run there: with the start
cells protected it stops on a buffer before a protected load (RSZ-3006), and at global
route parasitics it stops on RSZ-0074.

Attempt 6 had also routed every net globally afresh before the incremental route, and
on those guides the detailed route moved 27,806 nets and the path to ``seg_valid`` lost
at least 82.9 ps. The stage now keeps release 1.0's guides for the unchanged nets, so
that the detailed route can follow release 1.0's wires, and routes only the changed nets
globally. This attempt 7, with the sizing, had 19,746 violations after pass 0 and was
still routing when this record was written, so its result is not part of it.

Sign-off
--------

``signoff run signoff/wqe_engine_eco1.toml`` on the routed layout of attempt 6, taken
through the release flow's final stage without repair, ran for 27 minutes::

   PASS  lock, size, structure, design, crossings, bench (16 of 16), coverage, frozen (7 of 7),
         grid, equiv, placement, lvs, gatesim (24 of 24), mutants, power, parasitics, corners,
         rtl, macros, drc, exceptions, constrained, clocks (24 of 24), sdc, ir, routing
   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 22 pins over; worst eco1_cell_208/C1 0.3904 ns (at most 0.32)
   FAIL  slack        59 of 63 items passed
           fail setup/func/SS: -0.052357 ns, u_front.u_bank0.result_dropped$_SDFF_PN0_/QN to db_dropped[2]$_SDFF_PN0_/D
           fail output_setup/func/SS: -0.042439 ns, u_core_reset.stages[1]$_DFF_PN0_/QN to seg_valid
   ERROR rebuilt      views/eco1/wqe_engine_*.lib is not committed
   OPEN  goals        fail nets_rerouted: 27806 (at most 938)
   ERROR record       runs/signoff.csv has no row for wqe_engine-eco1
   SIGNOFF FAIL wqe_engine-eco1 (not signed off): 26 passed

``equiv`` proved the final netlist equal to the resynthesized one (15,433 registers and
411 outputs), and ``rtl`` equal to the patched RTL, so the cone copy is correct. The
bench, both netlists' gate simulations, coverage (99.6% of lines, 99.0% of branches) and
mutants (30 of 30, 20 of 20) pass on the patched copy. The misses stand in
``signoff/pending`` with their figures.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - func, release 1.0
     - +40.5
     - +144.9
     - +194.5
     - +13.7
     - +11.5
     - +6.9
   * - func, ECO 1
     - -52.4
     - +77.2
     - +148.1
     - +10.9
     - +9.7
     - +4.7
   * - mbist, release 1.0
     - +40.5
     - +144.9
     - +194.5
     - +13.7
     - +11.5
     - +6.9
   * - mbist, ECO 1
     - -52.4
     - +77.2
     - +148.1
     - +10.9
     - +9.7
     - +4.7
   * - shift, release 1.0
     - +912.5
     - +939.4
     - +953.1
     - +13.7
     - +11.5
     - +6.9
   * - shift, ECO 1
     - +912.1
     - +939.1
     - +952.9
     - +10.9
     - +9.7
     - +4.7

Release 1.0's row is its release run (015). ``signoff run signoff/wqe_engine.toml
--release`` on this working tree's release 1.0 build gave SIGNOFF PASS again (30 passed)
with the same figures. Other ECO figures: port registers within 29.2 ps of the mean
arrival (27.8 ps before), IR drop 1.38% on VDD at 105.9 mW, 72,384 nets routed with no
open or short, DRC clean on the deck's windows, LVS pass. The wire length grew from
530,523 to 536,170 um.

``make check-own-eco1`` passes on the same layout: four-state reset on the
resynthesized netlist and the patched RTL, SLVT 0.2%, 20 chains of 771 to 772 flops
with scan shift passing, utilization 53.6% final, clock transition 69.9 ps at SS
against 80, and all 835 pins.

The abstract
------------

``flow/views.tcl`` on the ECO's final database wrote a LEF that differs from
``views/wqe_engine.lef`` in one value: the obstruction over the outline starts at
y 0.031 um in place of 0.067 um on every layer, so the bounding box of the block's
shapes reaches 36 nm closer to the south edge. Pins, outline and supply pins are equal::

   6733c6733
   <      RECT  0 0.031 263.196 176.67 ;
   ---
   >      RECT  0 0.067 263.196 176.67 ;

What is open
------------

* ECO 1 is not signed off. Its routed layout misses setup by 52.4 ps (DB_DROPPED cone)
  and 42.4 ps (``seg_valid`` after the reroute) at SS, and has 22 pins over the slew
  limit on register-port address nets that the new ID logic loads. Sizing the new cells
  does not reach those nets.
* The changed-net route does not finish on this block (DRT-1231, above), so
  ``nets_rerouted`` is 27,806 against the cone's bound of 938. This also keeps open the
  post-route repair's routing path, which routes changed nets in the same way.
* Attempt 7 (sizing of the new cells, release 1.0's guides kept) is not yet routed and
  judged.
* The ECO's abstract differs from ``views/wqe_engine.lef`` in the lower edge of its
  obstruction (0.031 against 0.067 um), and its Liberty and SDC views are not committed.
* The macros' timing views are typical only, so the slack figures are estimates.

Files
-----

The stage's logs and reports are in ``build/eco1/`` (``cones/cones.log``,
``route/place.log``, ``route/route.log``, ``eco/eco.log``). Earlier attempts' logs are
kept in ``build/eco1/history/``.
