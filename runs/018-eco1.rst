ECO 1 on release 1.0: passes that route only the nets of the last check's markers
====================================================================================

Run 017 left 27 corner spacings under 20 nm on M2 and M3 (``routing``; 10 in the
deck's windows, ``drc``), each between a rerouted wire and a held one: the detailed
router holds the unchanged nets as special wiring, and its corner-spacing check does
not see special wiring. Each of run 017's passes routed every changed net again from
the placed database, with guards over the last markers, so each pass found new
markers elsewhere (105, 38, 27), and markers by clock nets got no guard. This run
changes how the ECO stage (``make eco1``, ``doc/flow.rst``) goes on after its first
pass. It is still an all-layer ECO in which every existing cell keeps its place;
release 1.0 has no spare cells.

The cone, the patch, the placement and the first pass are those of run 017 (66 changed
endpoints, a resynthesized cone of 328 gates, 295 cells added, 236 removed, six
buffers beside drivers, 20 new cells sized, 475 nets without wires after placement).
The stage ran at 8 threads on release 1.0's final database of this working tree
(SHA-256 ``e07c5aeb...``, as in run 015).

What changed in the stage
-------------------------

#. Each pass starts from the database of the pass before. ``flow/eco1_splice.py``
   writes the pass's database and DEF (``pass1`` to ``pass6`` in
   ``build/eco1/route/``), the nets that the stage has routed so far and those of the
   last pass. ``flow/eco1_route.py`` reads the pass's base DEF and routes only the nets
   without wires (the changed nets, in the first pass) and the released nets; every
   other wire is held, the earlier passes' included.
#. What the check releases. For a marker of ``drt::check_drc`` between two or more
   nets, one routed by the stage and one held in the last pass, ``flow/eco1_check.py``
   sends the marker's nets that the last pass routed to the next pass, and gives each
   other net of the marker a guard over the marker. Markers on one net alone, on nets
   of the last pass alone, or on release 1.0's nets alone are counted and not acted on.
#. Clock nets. A clock net in a marker gets a guard like any other held net, and a
   router violation against a held clock net releases it, as for other nets: the clock
   tree keeps its cells, places and sinks (``[frozen] clock_tree``), not every wire.
   Should a guard leave a pin no room, the round's violation against it releases the
   guarded net, and its guards lapse. ``flow/eco1_wires.py`` writes a net with a
   non-default rule with that rule's widths, as the DEF reader does; the encoding of 40
   such nets of the placed database gave the same wire data as the DEF reader, and
   without the rule 36 of the 40 differed.
#. At most six passes (three before).

Two starts that were stopped
----------------------------

The first ``make eco1`` of this run released every net of each such marker, release
1.0's included, and held no guards. Pass 2 routed the 171 nets of pass 1's 105
markers, and its check found 84 markers: release 1.0's nets, long ones among them,
routed again from scratch among held wires, broke the rule as often as the changed
nets had. It was stopped in pass 3.

The second released only the nets that the stage had routed and guarded release
1.0's. Pass 2 routed 72 nets with 105 guards (84 nets after its rounds), and its
check found 36 markers; but many of them lay along long nets of pass 1
(``net4837``, ``net4716``, ``net5676``), which that rule would have routed again in
pass 3. The stage was stopped in pass 3 and the check given the rule above: only the
last pass's nets go again, and the others get guards. After pass 1 every net that the
stage has routed is a net of the last pass, so pass 1's check, the rounds of pass 2
and its splice act the same under both rules, and the router repeats at 8 threads
(round 1 gave 25 violations naming the same 35 held nets in run 017 and in both
starts of this run). Pass 2's check was run again with the committed rule on pass
2's database (after taking pass 2's guards of the old rule out of ``guards.txt``), and
``flow/eco1_route.sh`` went on from pass 3 (``ECO1_PASS=3 ECO1_ROUND=5``), then ``make
eco1 eco1-views`` took the database on. So this layout is what the committed stage
gives, but it was not made by one uninterrupted ``make eco1``.

Passes
------

.. list-table::
   :header-rows: 1

   * - pass
     - round
     - nets routed (released)
     - guards read
     - violations after each pass of the router
     - time, peak
   * - 1
     - 1
     - 475 (0)
     - 0
     - 705, 124, 122, 42, 30, 29, 24, ..., 25 after 20 passes
     - 949 s, 15.9 GB
   * - 1
     - 2
     - 510 (35)
     - 0
     - 774, 80, 74, 9, 8, 4, 4, 0
     - 452 s, 12.4 GB
   * - 2
     - 3
     - 72 (72)
     - 105
     - 438, 79, 74, 33, 33, 24, ..., 29
     - 735 s, 11.9 GB
   * - 2
     - 4
     - 81 (81)
     - 100
     - 445, 63, 49, 10, 10, 5, ..., 6
     - 470 s, 10.8 GB
   * - 2
     - 5
     - 84 (84)
     - 96
     - 444, 52, 39, 2, 2, 0
     - 326 s, 10.8 GB
   * - 3
     - 6
     - 26 (26)
     - 139
     - 207, 54, 42, 26, 25, 25, 18, ..., 20
     - 766 s, 10.4 GB
   * - 3
     - 7
     - 34 (34)
     - 129
     - 232, 49, 35, 11, 10, 10, 1, ..., 2
     - 380 s, 10.3 GB
   * - 3
     - 8
     - 35 (35)
     - 128
     - 242, 39, 26, 9, 9, 0
     - 291 s, 10.3 GB
   * - 4
     - 9
     - 15 (15)
     - 149
     - 124, 20, 16, 7, 7, 4, ..., 4
     - 318 s, 8.5 GB
   * - 4
     - 10
     - 17 (17)
     - 147
     - 119, 13, 9, 0
     - 190 s, 8.5 GB
   * - 5
     - 11
     - 7 (7)
     - 163
     - 64, 18, 21, 6, 6, ..., 6
     - 183 s, 7.0 GB
   * - 5
     - 12
     - 8 (8)
     - 161
     - 58, 9, 12, 0
     - 104 s, 6.5 GB
   * - 6
     - 13
     - 1 (1)
     - 164
     - 4, 1, 4, 3, 3, 0
     - 81 s, 6.3 GB

Each splice took about 150 s (3.7 GB) and left no net without wires and no antenna
violation; each check about 160 s (31.5 GB). The markers between a rerouted net and a
held one, by pass:

.. list-table::
   :header-rows: 1

   * - after pass
     - markers
     - nets to the next pass
     - guards added
     - nets routed by the stage so far
   * - 1
     - 105
     - 72
     - 105 (8 on clock nets)
     - 510
   * - 2
     - 36
     - 26
     - 35 (1 on a clock net)
     - 520
   * - 3
     - 16
     - 15
     - 15
     - 524
   * - 4
     - 8
     - 7
     - 8 (1 on a clock net)
     - 525
   * - 5
     - 1
     - 1
     - 1
     - 525
   * - 6
     - 0
     - 0
     - 0
     - 525

In pass 3 a violation against the guard of ``clknet_leaf_94_clk_core_regs`` released
that clock leaf net, which was routed again. The detailed route took 5,245 s in 13
rounds (87 minutes) and the whole routing stage, splices and checks included, about
two hours. After pass 6 the router's check finds, on nets that the stage routed, only
markers on one net alone (9 ``Lef58EolKeepOut``, 2 metal spacing, 1 end-of-line, 1
minimum width), and on release 1.0's nets alone the 756 of run 017 (50 corner
spacing, 514 ``Lef58EolKeepOut``, 138 metal spacing, 41 end-of-line, 13 minimum
width), which neither the deck nor sign-off's routing check reports.

The post-route repair's timing of this database (``flow/eco.tcl``) found nothing to
repair::

   eco: before func  setup   41.0 ps,    0 failing  hold    8.2 ps,    0 failing  0 slew or load misses
   eco: before mbist setup   41.0 ps,    0 failing  hold    8.2 ps,    0 failing  0 slew or load misses
   eco: before shift setup  913.8 ps,    0 failing  hold    8.2 ps,    0 failing  0 slew or load misses
   eco: nothing fails and hold keeps the margin, the routed database is kept as it is

``scripts/wire_changes.py`` against release 1.0's final DEF: 71,866 nets keep their
wires, 223 changed, 301 added and 236 removed. ``make eco1-views`` wrote a LEF equal to
``views/wqe_engine.lef``, and Liberty and SDC views equal byte for byte to those
committed under ``views/eco1/``.

Sign-off
--------

``signoff run signoff/wqe_engine_eco1.toml --out build/signoff/eco1p6`` (21 minutes,
signoff 1.6d), with ``signoff/pending`` empty::

   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS wqe_engine-eco1: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - func, release 1.0 (run 015)
     - +40.5
     - +144.9
     - +194.5
     - +13.7
     - +11.5
     - +6.9
   * - func and mbist, ECO 1 run 017 (pass 3)
     - +41.0
     - +144.5
     - +193.8
     - +15.8
     - +13.2
     - +8.2
   * - func and mbist, ECO 1 run 018
     - +41.0
     - +144.3
     - +192.9
     - +15.7
     - +13.1
     - +8.2
   * - shift, ECO 1 run 018
     - +913.8
     - +940.2
     - +953.7
     - +15.7
     - +13.1
     - +8.2

Other figures of the run: no pin over the slew limit (worst 311 ps at
``eco1_cell_193/B`` at SS, limit 320), the port registers of ``clk_core`` within
27.2 ps of their mean arrival at SS (limit 30 in the specification), IR drop 1.38% on
VDD (9.68 mV) at 105.9 mW, 0 router violations, 0 opens and 0 shorts over 72,390
nets, the deck's 258 rules clean on its 98 windows, LVS and equivalence passing,
``frozen`` 7 of 7 (ports, pins, pin order, outline, clock tree, placement, and the
236 removed cells listed), cells_added 301 (at most 328), cells_removed 236,
cells_resized 0, cells_moved 0, nets_rerouted 760 (at most 938: the 525 routed nets
and the 236 removed cells' nets), coverage 99.6% of lines and 99.0% of branches,
mutants 30 of 30 and 20 of 20, and ``record`` 20 of 20 against run 017's first-pass
figures.

``make check-own-eco1`` on this layout: PASS (four-state reset on the resynthesized
netlist and the patched RTL, ID read 0x57510002; SLVT share 0.3%; 20 chains of 771 to
772 flops; scan shift; utilization 53.6%; pins; clock transition below).

With the release bars, ``signoff run signoff/wqe_engine_eco1.toml --release --out
build/signoff/eco1rel`` (25 minutes) gave ``SIGNOFF PASS wqe_engine-eco1: 31 passed;
not applicable: antenna, levels, faults``, and at the same time ``signoff run
signoff/wqe_engine.toml --release --out build/signoff/rel10-018`` on release 1.0's
build in the same working tree gave ``SIGNOFF PASS wqe_engine: 30 passed; not
applicable: frozen, antenna, levels, faults`` (``lock`` 2 of 2, ``rebuilt`` 7 of 7,
``record`` 20 of 20).

What is open
------------

* Clock transition on the ``clk_reg`` trunk. ``make check-clock-slew`` passes with the
  worst pin at 79.3 ps at SS (77.5 TT, 77.4 FF) against the limit of 80, at
  ``wire7665/A``, where release 1.0 read 68.5 ps (its worst was 70.0 ps, at
  ``clkbuf_leaf_593_clk_core_regs/A``; run 017's layout 69.9 ps). The trunk net
  ``net7666`` (non-default rule ``CTS_NDR_148``) was not rerouted, but its wire
  capacitance at SS rose from 15.6 fF to 18.0 fF: rerouted nets now run beside its
  long M4 segment, 40.0 um of them on the next M4 track (48 nm from its centre line)
  and 14.9 um two tracks away. A track next to a wire of that rule breaks the rule's
  double spacing, which release 1.0's router kept. In the scratch session a held net
  with a non-default rule has its own width but is spaced at the LEF's rules only.
  Over the layout, 38 of the 311 nets with a non-default rule have a rerouted wire on
  the next track, 121 um in all (``net7666`` 40.0 um, ``delaynet_24_clk_core``
  23.1 um, ``clknet_0_u_back.u_decoder.g_lane[1].lane_clk`` 21.3 um, ``net7665``
  8.0 um; a script that compares centre lines in the final DEF, run by hand). The same
  count on release 1.0's final DEF gives 21 such nets and 1.1 um in all, none beside
  ``net7666``. Sign-off
  does not judge the rule's spacing (its note: nets with a non-default rule are held to
  the LEF's spacing). Not yet done: holding such nets at their rule's spacing in the
  scratch session (for example with guards one track wide along them), and routing
  again.
* The routing stage was taken up again by hand at pass 3 (above): one uninterrupted
  ``make eco1`` of the committed scripts was not run, nor ``make signoff`` from a clean
  clone for both releases.
* The macros' timing views are typical only, so the slack figures are estimates.

Files
-----

The stage's logs are in ``build/eco1/route/`` (``place.log``, ``route1.log`` to
``route13.log``, ``splice1.log`` to ``splice6.log``, ``check1.log`` to ``check6.log``,
``released.txt``, ``guards.txt``, ``rerouted.txt``), the sign-off runs' in
``build/signoff/eco1p6/`` and ``build/signoff/eco1rel/`` (with the release bars); the
two stopped starts' logs were kept outside the build folder.
