ECO 2 run 021: the layout of release 1.2
=========================================

This run lays out the committed ECO 2 patch (the RTL, bench and shift constraints of
commit 664a1b7, unchanged since) by the release flow at 8 threads, signs it off, and
writes its views. Its first layout missed the clock transition limit by a wide margin;
the cause was in the clock-tree stage, which was changed, and the layout made again
from the clock tree on.

First layout: the flow of commit 658c130
-----------------------------------------

``make eco2`` ran every stage to the post-route repair, and the detailed router ended
with 0 violations. The repair stage, on extracted parasitics, read
setup +8.0 ps in func and mbist, +919.1 ps in shift, and hold +1.5 ps, which the RVT
swaps raised to +6.6 ps; no pin was over its slew limit. It measured three clock nets
over the clock-path limit less its 2 ps guard (78 ps):

.. list-table::
   :header-rows: 1

   * - net
     - routed, SS
     - with the driver at BUFx24
   * - ``clknet_6_47__leaf_clk_core_regs``
     - 125.0 ps
     - 121.9 ps
   * - ``clknet_6_46__leaf_clk_core_regs``
     - 100.3 ps
     - 94.0 ps
   * - ``clknet_2_3_0_u_back.u_decoder.g_lane[1].lane_clk``
     - 97.3 ps
     - 89.7 ps

A larger driver bought only 3 to 8 ps, so the transition was the wire's, not the
driver's. The database showed why: the tree builder leaves each
upper tree buffer at its branch point, and below these three branches the sinks lie to
one side. ``clkbuf_6_47__f_clk_core_regs`` stood at (166, 71) um and drove 16 leaf
buffers at x 206 to 233 um, y 2 to 29 um, 81 um outside their box, so the whole net's
wire ran from the branch point to a bunch of loads at its far end. The clock-tree
stage's split rule, which copies the driver of a wide net, looked only at the loads'
own spread (55 um here, under its 60 um), and it skipped every net with a dummy load,
such as ``clknet_6_46`` (a ``CKINVDCx5p33`` beside the driver, 119 um from the farthest
leaf buffer) and ``clknet_6_44``.

The machine that ran this layout was shut down during the repair stage's routing of
the resized nets, so the layout was not signed off. The same flow, repeated in this run to global routing,
put the same three nets at the top of the placement estimate after the clock tree
(160.4, 127.5 and 103.8 ps) and was stopped there, at setup +0.7 ps and hold +14.5 ps.

The change
----------

``flow/cts.tcl`` now moves each upper tree buffer that drives only buffers and stands
more than 30 um outside their box to their middle, with its dummy loads, so that the
long wire is its input, with one load at its end. The split rule counts dummy loads out
of the spread, keeps them with the original driver and moves them with it. On this
design 14 buffers moved (31 to 81 um outside their loads) and 13 nets split. The worst
clock net slew at the placement estimate after the clock tree fell from 160.4 to
74.4 ps (``clknet_5_23_0_clk_core_regs``, the parent of the two moved branches, now a
104 um wire with two loads); setup and hold at the tree were +2.4 and +5.2 ps against
+2.4 and +7.4 ps before.

The layout of release 1.2
-------------------------

``make eco2`` at commit 732e4fe took the stages up to placement
and scan stitching from the first layout (the same inputs), and made the clock tree
and everything after it again at 8 threads. The global route ended without overflow
(18.5% of the routing resources used, 648,438 um of global-route wire) at setup
+0.3 ps and hold +15.0 ps (estimate). The detailed router took 96 minutes, part of
them beside a CI run, and ended with 0 violations and no antenna violation. The repair
stage read, on extracted parasitics::

   eco: before func  setup   23.8 ps,    0 failing  hold    4.8 ps,    0 failing  0 slew or load misses
   eco: before shift setup  915.1 ps,    0 failing  hold    4.8 ps,    0 failing  0 slew or load misses
   eco: before 0 clock nets over 78.0 ps (the 80.0 ps clock-path limit less 2.0)
   eco: 2 cells swapped to RVT
   eco: nothing fails after the swaps, worst hold 6.8 ps, no wire changes

so the routed database went to the final stage with two cells swapped to their RVT
twins and no wire changed. The repair stage's own routing path
(``flow/eco_route.tcl``) therefore ran in neither layout to its end.

The final stage kept every wire of the routed database (``wires.txt``: 73,374 nets, 0
changed). ``make eco2-views`` wrote the views, and the Liberty and SDC files were
copied to ``views/eco2/``. The abstract that it writes has the same pins as
``views/wqe_engine.lef``; its obstructions over the outline on the six
threshold-voltage layers and M1 to M9 begin 0.103 um above the lower edge instead of
0.067 um, a strip that the committed abstract also blocks, so the committed abstract
stays.

Sign-off
--------

``signoff run signoff/wqe_engine_eco2.toml --out build/signoff/eco2 --record`` first
ran before release 1.0's floorplan database had been built, which ``frozen`` compares
against, so that one check could not run (``there is no file
build/flow/floorplan/wqe_engine.odb``) and the verdict was SIGNOFF FAIL with 29 checks
passing. ``make floorplan`` then built it, and the whole sign-off ran again, with ``frozen``
passing (4 of 4 items) and every other figure as before::

   SIGNOFF PASS wqe_engine-eco2: 30 passed; not applicable: antenna, levels, faults, record
   figures: ... synth_cells=52652 die_area_um2=46537 core_area_um2=46153 cell_area_um2=11649 wire_length_um=5.3447e+05 power_mw=105.68 period_ns=1 setup_slack_ns=0.023834 hold_slack_ns=0.00729 ...

Every mode at SS, TT and FF (``slack``, 63 of 63 items):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, mbist
     - +23.8
     - +108.5 (output)
     - +145.5 (output)
     - +20.6
     - +12.9
     - +7.3
   * - shift
     - +915.1
     - +941.2
     - +954.6
     - +20.6
     - +12.9
     - +7.3

Slack in ps, the worst of register and output setup. The worst setup path at SS runs
from ``u_front.u_bank3.step_pi[2]`` to ``u_front.u_bank3.bypass_pi[14]``; the worst
hold at FF from ``u_front.popped_queue[0]`` to a scan input in the slot table. In shift
the worst setup is the path from ``mbist_en`` to its synchronizer. ``clocks``: the
``clk_core`` port registers lie within 25.5 ps of their mean at SS (limit 50, plan 30),
the ``clk_reg`` ones within 22.6 ps. ``electrical``: no pin over its slew or load
limit, worst slew 267 ps at FF (limit 320). ``equiv``: 15,433 registers and 411
outputs proved. ``ir``: 1.26% (8.79 mV) on VSS and 1.24% on VDD at 105.7 mW.
``routing``: 0 violations, opens and shorts. ``drc``: the deck on 98 of 486 windows,
none failing. ``lvs``, ``gatesim`` (24 of 24), ``bench`` (16 of 16), ``coverage``,
``mutants``, ``crossings`` and ``rebuilt`` passed.

``make check-own-eco2`` passed: SLVT 0.3%, 20 chains of 771 to 772 flops, scan shift,
utilization 52.8% after the clock tree and 53.8% final, the four-state reset check on
the netlist and on the RTL, the pins, and the clock transition, worst 58.2 ps at SS
(``clkbuf_leaf_37_u_back.u_pool.g_bank[1].g_entry[0].entry_clk/A``), 52.9 ps at TT and
52.5 ps at FF, against 80 ps.

``make eco2-scan-en``::

   scan_en: SS, setup 2413.0 ps over 15572 endpoints (0 failing), hold 47.8 ps over 15572 endpoints (0 failing)
   scan_en: TT, setup 3064.8 ps over 15572 endpoints (0 failing), hold 28.2 ps over 15572 endpoints (0 failing)
   scan_en: FF, setup 3437.8 ps over 15572 endpoints (0 failing), hold 19.9 ps over 15572 endpoints (0 failing)

The worst setup path at SS runs from the port through one ``HB4`` hold cell and 29
buffers to the SE pin of ``u_back.u_formatter.entry[1358]``, arriving 3.42 ns after the
budget's 4 ns, which the shift mode's 10 ns period meets by 2.4 ns.

Times at 8 threads: synthesis to stitching 10 minutes (first layout), clock tree 11,
global route 69, detailed route 96, repair 11, final with its reports 34, views 2,
sign-off 28 to 35 and own checks 15, beside other jobs for part of the time.

What is open
------------

* The ``scan_en`` tree is a chain of about 30 buffers; it meets the shift budget, but a
  balanced tree would be far shorter.
* The repair stage's routing path (``flow/eco_route.tcl``) has still not run to its end.
* The macros' timing views are typical only, so the slack figures are estimates.

Files
-----

The layout's logs: ``build/eco2/*/`` (the clock tree in ``cts/cts.log``, the repair in
``eco/eco.log``), its sign-off in ``build/signoff/eco2/``, the own checks in
``build/eco2/checks/`` and the ``scan_en`` reports in ``build/eco2/final/scan_en_*.txt``.
The first layout's build folder was lost with its machine; its repeat to global routing
is kept outside the repository.
