ECO 1 run 019: the clock tree's spacing held, and make signoff from a clean clone
==================================================================================

Run 018 signed release 1.1 off, but its ECO stage held the clock tree's nets at the
LEF's spacing and not at their non-default rule's double spacing, so rerouted wires ran
on the next track beside 45 such nets, the ``clk_reg`` trunk ``net7666`` among them
(40 um on M4), and that pin's clock transition rose from 68.5 to 79.3 ps at SS against
the limit of 80. This run holds the rule's spacing in the ECO's routing, and builds
both releases with one ``make signoff`` from a clean clone. It is still an all-layer
ECO in which every existing cell keeps its place; release 1.0 has no spare cells.

What changed in the stage
-------------------------

#. ``flow/eco1_route.py``: each held wire of a net with a non-default rule, from M3 up,
   gets a second special box in the scratch session, widened on both sides by the
   rule's spacing less the layer's own (the rule doubles the spacing on every layer).
   The router keeps new wires at the layer's spacing from that box, and so at the
   rule's spacing from the wire. The boxes belong to the held net in
   the scratch session only; the splice copies only the routed nets' wiring. The first
   round placed 2,849 such boxes on 316 held nets.
#. ``flow/eco1_route.sh``: at most eight passes in place of six.
#. ``scripts/ndr_neighbours.py`` (``build/eco1/final/ndr.txt``, part of ``make eco1``)
   reports, from a DEF's centre lines and its tracks, the wires on the next track
   beside a net with a non-default rule; with ``--among`` it counts only the listed
   nets (here the nets that the stage routed) as neighbours. It is a report: sign-off
   holds such nets to the LEF's spacing only, and does not judge the rule.

The cone, the patch and the placement are those of runs 017 and 018 (66 changed
endpoints, a resynthesized cone of 328 gates, 295 cells added, 236 removed, six buffers
beside drivers, 20 new cells sized, 475 nets without wires after placement).

How it was run
--------------

Two builds of the same commits, 8 threads in every stage:

* The clean clone. ``git clone`` of the working tree at 00b7134 into a new folder, at
  02:08, then ``env -i PATH=... FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk HOME=<empty
  folder> make signoff SIGNOFF_FLAGS="--release"``. At 04:11, while release 1.0's final
  stage wrote its reports, the clone was moved to 2225304 (``git pull --ff-only``),
  which adds the spacing boxes; the two commits differ only in ``flow/eco1_route.py``,
  the Makefile's ECO part, ``scripts/ndr_neighbours.py`` and ``doc/flow.rst``, none of
  which a stage of release 1.0 reads, and the sub-make that ran ``make eco1`` at 04:56
  read 2225304. So release 1.0 is what both commits build, and the ECO is 2225304's.
* The trial. A second checkout of the same commits on a copy of the working tree's
  release 1.0 build (final database SHA-256 ``e07c5aeb...``), in which the routing
  passes ran first, from 02:10, at a lower priority and with a start gate in a local
  copy of ``flow/eco1_route.sh`` that waits for free memory before each router or check
  session (it changes when a session starts, not what it does); then ``make eco1
  eco1-views``, ``signoff run signoff/wqe_engine_eco1.toml --release`` and ``make
  check-own-eco1``. It gave the figures below an hour before the clone, and the clone
  repeated it bit for bit: every routing round gave the same counts, and the ECO's
  routed and final databases have the same SHA-256 in both (``7a321b15...``).

Release 1.0 in the clone
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis, floorplan, scan swap, placement, stitching
     - 6 minutes
     - 2.2 GB
   * - clock trees with repair
     - 7 minutes
     - 3.2 GB
   * - global route with repair
     - 34 minutes
     - 3.3 GB
   * - detailed route
     - 58 minutes
     - 27.3 GB
   * - post-route repair, final, GDS, stage reports, views
     - 32 minutes
     - 4.0 GB
   * - sign-off with the release bars
     - 23 minutes
     - not measured
   * - project's own checks (``make check-own``)
     - 8 minutes
     - not measured

The clock-tree, routed and final databases have the SHA-256 of run 015 and of the
working tree's build (``979e6516...``, ``151165ff...``, ``e07c5aeb...``): release 1.0
rebuilt bit for bit on this machine. ``signoff run signoff/wqe_engine.toml --release
--out build/signoff/full`` gave::

   SIGNOFF PASS wqe_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   figures: ... setup_slack_ns=0.040532 hold_slack_ns=0.006907 ...

``lock`` is N/A in the clone, which has no locked copy beside it ("there is no
../shared/lock, so nothing was compared", as in CI). ``signoff lock`` in the working
tree at 2225304 compared the project with the locked copy: ``LOCK PASS``, 0 of 42
locked files missing or changed. ``record`` 20 of 20, ``rebuilt`` 7 of 7. ``make
check-own`` passed (``check-own: PASS``, with the figures of run 015).

ECO 1 passes
------------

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
     - 746, 127, 119, 43, 29, 25, ..., 27 after 18 passes
     - 1196 s, 15.9 GB
   * - 1
     - 2
     - 527 (52)
     - 0
     - 875, 93, 112, 9, 1, 1, 0
     - 556 s, 12.5 GB
   * - 2
     - 3
     - 76 (76)
     - 106
     - 488, 69, 58, 33, 33, 24, ..., 26 after 18 passes
     - 1186 s, 16.1 GB
   * - 2
     - 4
     - 85 (85)
     - 102
     - 539, 68, 52, 14, 14, 5, ..., 5 after 16 passes
     - 585 s, 11.9 GB
   * - 2
     - 5
     - 88 (88)
     - 99
     - 530, 65, 48, 8, 7, 7, ..., 0 after 11 passes
     - 411 s, 12.0 GB
   * - 3
     - 6
     - 36 (36)
     - 148
     - 323, 74, 57, 31, 31, 23, ..., 26 after 17 passes
     - 966 s, 15.5 GB
   * - 3
     - 7
     - 46 (46)
     - 133
     - 335, 48, 37, 14, 14, 1, ..., 1 after 16 passes
     - 423 s, 10.5 GB
   * - 3
     - 8
     - 47 (47)
     - 133
     - 342, 51, 34, 17, 13, 13, 0
     - 349 s, 10.5 GB
   * - 4
     - 9
     - 15 (15)
     - 158
     - 224, 40, 33, 9, 9, 5, ..., 5 after 16 passes
     - 469 s, 12.4 GB
   * - 4
     - 10
     - 19 (19)
     - 155
     - 224, 35, 15, 6, 6, 1, ..., 1 after 16 passes
     - 319 s, 12.3 GB
   * - 4
     - 11
     - 20 (20)
     - 154
     - 220, 34, 12, 5, 5, 0
     - 229 s, 9.6 GB
   * - 5
     - 12
     - 8 (8)
     - 176
     - 142, 35, 32, 15, 15, 12, ..., 16 after 16 passes
     - 569 s, 14.8 GB
   * - 5
     - 13
     - 13 (13)
     - 170
     - 149, 29, 21, 3, 3, 0
     - 195 s, 8.3 GB
   * - 6
     - 14
     - 3 (3)
     - 180
     - 61, 15, 16, 14, 14, 14, ..., 14 after 14 passes
     - 381 s, 9.7 GB
   * - 6
     - 15
     - 8 (8)
     - 177
     - 68, 10, 5, 0
     - 135 s, 7.2 GB

The detailed route took 7,971 s in 15 rounds (2 hours 13 minutes); each splice took
about 150 s (3.7 GB) and each check about 170 s (31.5 GB), and the whole routing
stage 2 hours 45 minutes (run 018: 87 minutes of detailed route in 13 rounds, about two
hours in all). Every round's count of violations after each pass of the router was
the same in the clone as in the trial, and the routed databases are equal
(SHA-256 ``7a321b15...``).

The markers between a rerouted net and a held one after each pass were 106, 47, 18,
10, 5 and 0 (run 018: 105, 36, 16, 8, 1, 0); the stage routed 549 nets (run 018: 525).
The boxes cost some room: pass 2 needed 47 markers' nets again against 36, and each
later pass a few more, but the sixth pass ended clean, as in run 018.

The post-route repair's timing of the routed database found nothing to repair::

   eco: before func  setup   38.2 ps,    0 failing  hold    7.0 ps,    0 failing  0 slew or load misses
   eco: before mbist setup   38.2 ps,    0 failing  hold    7.0 ps,    0 failing  0 slew or load misses
   eco: before shift setup  913.8 ps,    0 failing  hold    7.0 ps,    0 failing  0 slew or load misses
   eco: nothing fails and hold keeps the margin, the routed database is kept as it is

``scripts/wire_changes.py`` against release 1.0's final DEF: 71,843 nets keep their
wires, 246 changed, 301 added, 236 removed. ``make eco1-views`` wrote a LEF equal to
``views/wqe_engine.lef``, and Liberty and SDC views equal byte for byte to those
committed under ``views/eco1/`` (the models' boundary arcs did not move).

The clock tree's spacing
------------------------

``scripts/ndr_neighbours.py`` on the final DEFs, counting the nets that each ECO routed
as neighbours:

.. list-table::
   :header-rows: 1

   * - layout
     - nets with a rule and a rerouted wire on the next track
     - length
   * - run 018
     - 45 of 320
     - 151.8 um (M4 85.4, M5 53.0, M6 10.3, M3 2.7, M2 0.4); ``net7666`` 40.0 um
   * - run 019
     - 2 of 320
     - 0.1 um, on M2

Run 018's record gave 38 of 311 nets and 121 um from a script run by hand, which missed
the rule of nine nets and took M4's vertical track step for its horizontal wires; the
committed script reads the rule from each net's statement and each layer's step by
axis. The same script with every other net as a neighbour gives release 1.0's own
layout 119 nets and 29.0 um, all on M2, in short pin-access jogs.

``make check-clock-slew`` (in ``make check-own-eco1``) on this layout, every mode::

   clock slew: func  SS  22391 pins, worst  70.0 ps at clkbuf_leaf_593_clk_core_regs/A (buffer), limit 80 ps, PASS
   clock slew: func  TT  22391 pins, worst  66.5 ps at wire7665/A (buffer), limit 80 ps, PASS
   clock slew: func  FF  22391 pins, worst  66.6 ps at wire7665/A (buffer), limit 80 ps, PASS

Release 1.0 read 70.0 ps at SS at the same pin and 66.9 and 67.0 ps at ``wire7665/A``;
run 018 read 79.3, 77.5 and 77.4 ps at ``wire7665/A``.

Sign-off
--------

``signoff run signoff/wqe_engine_eco1.toml --release --out build/signoff/eco1`` in the
clone's ``make signoff`` (signoff 1.6d), with ``signoff/pending`` empty::

   PASS  rebuilt      6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS wqe_engine-eco1: 30 passed; not applicable: lock, antenna, levels, faults

It ran from 08:10 to 08:29, with the release bars; the trial's sign-off on its own
build gave the same verdict and the same figures.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - func and mbist, release 1.0 (run 015, and the clone)
     - +40.5
     - +144.9
     - +194.5
     - +13.7
     - +11.5
     - +6.9
   * - func and mbist, ECO 1 run 018
     - +41.0
     - +144.3
     - +192.9
     - +15.7
     - +13.1
     - +8.2
   * - func and mbist, ECO 1 run 019
     - +38.2
     - +146.3
     - +194.5
     - +13.3
     - +11.6
     - +7.0
   * - shift, ECO 1 run 019
     - +913.8
     - +940.2
     - +953.7
     - +13.3
     - +11.6
     - +7.0

The worst setup path at SS runs from ``u_front.result_word[272]`` to
``u_front.u_bank2.bypass_pi[7]``, the endpoint of run 017's worst path, 2.8 ps worse
than run 018; its nets were not compared with run 018's, so the cause is not traced.
Hold at FF (+7.0 ps) keeps the 6 ps that the block leaves for flat timing at the top.

Other figures: no pin over the slew limit (worst 309.9 ps at ``eco1_cell_193/B`` at SS,
limit 320), the port registers of ``clk_core`` within 28.1 ps of their mean arrival at
SS (30 in the specification), IR drop 1.38% on VDD (9.68 mV) at 105.9 mW, 0 router
violations, the deck's rules clean on its 98 windows, LVS and equivalence passing,
``frozen`` 7 of 7 (ports, pins, pin order, outline, clock tree, placement, the 236
removed cells listed), cells_added 301 (at most 328), cells_removed 236,
cells_resized 0, cells_moved 0, nets_rerouted 783 (at most 938: the 549 routed nets
and the removed cells' nets), wire length 536,441 um, coverage and mutants passing,
``record`` 20 of 20 against run 017's figures.

``make check-own-eco1`` in the same ``make signoff``: PASS (four-state reset on the
resynthesized netlist and the patched RTL, ID read 0x57510002; SLVT share 0.3%; 20
chains of 771 to 772 flops; scan shift; utilization 53.6% final, cells 11,729 um2;
pins; clock transition as above).

What is open
------------

* Time. The ECO's routing stage took 2 hours 45 minutes in the clone, 45 minutes more
  than run 018's, and ``make signoff`` from a clean clone 6 hours 28 minutes in all
  (02:08 to 08:36), with no error in its log.
* ``lock`` is N/A in any clone without a locked copy beside it; it was compared in the
  working tree (above).
* The post-route repair's own routing path stays unproven (as in run 018): ECO 1
  needed no repair.
* The macros' timing views are typical only, so the slack figures are estimates.

Files
-----

The clone's logs: ``build/flow/*/`` and ``build/eco1/route/`` (``route1.log`` to
``route15.log``, ``splice1.log`` to ``splice6.log``, ``check1.log`` to
``check6.log``), the sign-off runs' in ``build/signoff/full/`` and
``build/signoff/eco1/``; the trial's in its own checkout.
