ECO 1 on release 1.0: routing only the changed nets
=====================================================

Run 016 routed ECO 1 by dropping every signal wire of release 1.0 and routing the whole
block again, since the detailed router stopped with DRT-1231 when it was given release
1.0's wires and only the changed nets to route. That layout missed setup by 52.4 ps,
had 22 slew misses and moved 27,806 nets against the cone's bound of 938. This run
changes how the ECO stage (``make eco1``, ``doc/flow.rst``) places and routes: every
unchanged net keeps release 1.0's wires. It is still an all-layer ECO in which every
existing cell keeps its place; release 1.0 has no spare cells.

The cone and the patch are those of run 016 (66 changed endpoints, a resynthesized cone
of 328 gates, 295 cells added, 236 removed, 469 nets with changed pins). The stage ran
at 8 threads on release 1.0's final database of this working tree (SHA-256
``e07c5aeb...``, as in run 015).

What changed in the stage
-------------------------

#. Buffers beside the drivers. Where a start cell's net that gained new loads reads
   over 300 ps of slew at SS with placement parasitics, ``flow/eco1_place.tcl`` puts a
   ``BUFx2`` beside the driver before the new loads. Six nets got one::

      eco1: net _02684_ (440.8 ps, driver u_control.access_addr\[1\]$_DFFE_PN_): buffer eco1_buf_020039 before 3 new loads
      eco1: net _02685_ (314.1 ps, driver u_control.access_addr\[2\]$_DFFE_PN_): buffer eco1_buf_120040 before 2 new loads
      eco1: net _34492_ (324.2 ps, driver _66374_): buffer eco1_buf_220041 before 6 new loads
      eco1: net _34497_ (357.4 ps, driver _66379_): buffer eco1_buf_320042 before 6 new loads
      eco1: net _46463_ (312.8 ps, driver _82514_): buffer eco1_buf_420043 before 1 new loads
      eco1: net rst_core (305.4 ps, driver u_core_reset.stages\[1\]$_DFF_PN0_): buffer eco1_buf_520044 before 6 new loads

   A first version placed each buffer among its new loads. The start cell then drove
   the long wire: the core reset flop ``u_core_reset.stages[1]`` went from 1.2 fF and
   69 ps (release 1.0) to 15.6 fF and 137 ps, which cost the path to ``seg_valid`` 94 ps
   (-16.0 ps at SS), and ``u_control.access_addr[2]`` rose from 249 to 332 ps of slew.
   Beside the driver, the start cell drives its own loads and one buffer input.

#. Sizing margin. The new cells are sized at placement parasitics with a 50 ps setup
   margin (20 ps before, after which the DB_DROPPED cone came out of routing at
   +0.1 ps). At placement parasitics the worst setup slack went from -46.2 to +40.4 ps
   with 20 new cells resized (``RSZ-0051``: 3 up, 21 to a faster threshold voltage).

#. Routing of the changed nets alone. ``flow/eco1_route.py`` reads the placed DEF in a
   scratch session and turns every net that kept its wires into a special net whose
   special wiring has the shapes of those wires; the router routes only the rest.
   ``flow/eco1_splice.py`` then writes the routed wiring into the placed database with
   the wire encoder. A violation that the router leaves against a held net sends that
   net to the next round; a violation between routed nets sends the held nets within
   half a micron of it, clock nets excepted.

#. A check after the splice. The router's corner-spacing check does not see special
   wiring, so the first spliced database had corner spacings under 20 nm between
   rerouted and held wires that the router had not reported (below).
   ``flow/eco1_check.py`` runs ``drt::check_drc`` on the spliced database, where every
   net is regular wiring again, and writes a guard (a special box of the held net over
   the marker) for each marker between a routed and a held net. The stage then routes
   again with the guards (``flow/eco1_route.sh``, at most three passes).

Pass 1
------

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - violations after each pass of the router
     - time, peak
   * - 1
     - 475 (469 of the patch, 6 buffer outputs)
     - 705, 124, 122, 42, 30, 29, 24, 24, 18, ..., 25 after 20 passes
     - 915 s, 15.8 GB
   * - 2
     - 510 (35 held nets named by or next to round 1's 25 violations)
     - 774, 80, 74, 9, 8, 4, 4, 0
     - 438 s, 12.5 GB

The splice wrote 510 nets, left no net without wires and no antenna violation. The
post-route repair's timing of this database (``flow/eco.tcl``) found nothing to repair::

   eco: before func  setup   41.1 ps,    0 failing  hold    8.2 ps,    0 failing  0 slew or load misses
   eco: before mbist setup   41.1 ps,    0 failing  hold    8.2 ps,    0 failing  0 slew or load misses
   eco: before shift setup  913.8 ps,    0 failing  hold    8.2 ps,    0 failing  0 slew or load misses
   eco: nothing fails and hold keeps the margin, the routed database is kept as it is

``scripts/wire_changes.py`` against release 1.0's final DEF: 71,881 nets keep their
wires, 208 changed, 301 added and 236 removed. The ECO's LEF from ``make eco1-views``
equals ``views/wqe_engine.lef``.

``signoff run signoff/wqe_engine_eco1.toml --record`` on this layout gave 24 passes,
``frozen`` 7 of 7 (nets_rerouted 745, cells_added 301, cells_removed 236,
cells_resized 0, cells_moved 0), slack, electrical and rebuilt passing but for their
then stale pending rows, and two real failures::

   FAIL  routing      fail rules/Corner_Spacing/M2: 25 ..., fail rules/Corner_Spacing/M3: 79 ...
   FAIL  drc          fail rule/M2.S.6: 6 of 'Min. corner-to-corner spacing between two M2 : 20nm'
                      fail rule/M3.S.6: 33 of 'Min. corner-to-corner spacing between two M3 : 20nm'

Each of the 39 deck markers lies between a rerouted net and a held one (found by
reading the wires at each marker). ``drt::check_drc`` on the spliced database
(162 s, 31 GB at 8 threads) found the same: 105 corner spacings between routed and held
nets, and 780 markers on held or routed nets alone (514 ``Lef58EolKeepOut``, 138 metal
spacing, 50 corner spacing, 41 end-of-line, 14 minimum width on held nets), which are
release 1.0's wires as the checker reads them back and which neither the deck nor
sign-off's routing check reports.

Pass 2
------

Pass 2 used the 105 guards. Its rounds were run by ``flow/eco1_route.sh`` with the
starting round and pass given (``ECO1_ROUND``, ``ECO1_PASS``), since the stage's
scripts gained the check, the guards and two fixes while pass 1's database stood; the
rounds are those that the committed stage runs after pass 1.

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - guards
     - violations after each pass of the router
     - end
   * - 3
     - 510
     - 105
     - 830, 137, 134, 34, 30, 30, 18, ..., 32
     - 8 held nets next round, most of them owners of guards that left a pin no room
   * - 4
     - 518
     - 97
     - 835, 107, 99, 13, 12, 12, 5, ..., 5
     - 1 held net next round
   * - 5
     - 519
     - 95
     - 856, 94, 106, 7, 3, ..., 3
     - stuck on a guard of ``clknet_leaf_666_clk_core_regs`` beside a pin of
       ``_43567_``; the stage then stopped, and was given two fixes: a violation
       against a clock net sends the held nets within half a micron, and clock nets
       get no guards
   * - 5 (again), 6
     - 519, 526
     - 95
     - 3 left by the clock guard in both
     - stopped again: the guards of clock nets were still read
   * - 7
     - 526
     - 87 (clock nets' guards no longer read)
     - 864, 117, 105, 15, 1, 1, 0
     - 413 s, 12.5 GB

The splice of pass 2 wrote 526 nets (51 held nets routed again), with no net left
unrouted and no antenna violation. Its check (155 s, 31.5 GB) found 38 markers between
routed and held nets, down from 105: 30 got guards for pass 3, and 8 lie by clock
nets, with no guard, left to sign-off::

   eco1: check: marker by a clock net, left to sign-off: clknet_leaf_221_clk_core_regs M3 31014 115655 31032 115658 (_02683_)
   eco1: check: marker by a clock net, left to sign-off: clknet_leaf_666_clk_core_regs M2 121168 62802 121171 62820 (_46477_)
   ... 6 more on clock leaf nets

Pass 3
------

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - guards read
     - violations after each pass of the router
     - end
   * - 8
     - 526
     - 125
     - 883, 148, 114, 16, 10, 10, 7, ..., 6
     - 4 held nets next round; 620 s
   * - 9
     - 530
     - 118
     - 825, 109, 89, 8, 8, 0
     - 429 s, 12.6 GB

The splice wrote 530 nets (55 held nets routed again). The check (165 s) found 27
corner spacings between routed and held nets, down from 38 and 105: 9 of them by
clock nets, which get no guard. The shell that ran the pass was the one started
before its script learned to end there, so it stopped with exit status 1 where the
committed ``flow/eco1_route.sh`` ends with status 0 and hands the database on. The
database was then taken through ``make eco1 eco1-views`` and sign-off as the stage
does.


Sign-off of pass 1's layout
---------------------------

``signoff run signoff/wqe_engine_eco1.toml --record`` (27 minutes) on pass 1's final
database, with the views of ``make eco1-views`` committed under ``views/eco1/``:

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
   * - func, ECO 1 run 016
     - -52.4
     - +77.2
     - +148.1
     - +10.9
     - +9.7
     - +4.7
   * - func and mbist, ECO 1 run 017
     - +41.1
     - +144.3
     - +193.7
     - +15.7
     - +13.2
     - +8.2
   * - shift, ECO 1 run 017
     - +913.8
     - +940.2
     - +953.7
     - +15.7
     - +13.2
     - +8.2

The setup and hold figures are the worst of register and output paths, from the
``slack`` check; the shift row's setup figures are its register paths. The worst SS
setup path is release 1.0's logic (``u_front.result_word[272]`` to
``u_front.u_bank2.bypass_pi[7]``, +41.1 ps); the DB_DROPPED cone, which missed by 52.4 ps
in run 016, no longer appears among the worst. The path from the core reset to
``seg_valid`` is no longer the worst either. Other figures: no pin over the slew limit
(worst 315.3 ps at ``eco1_cell_193/B`` at SS, limit 320), the port registers of
``clk_core`` within 27.1 ps of their mean arrival (limit 30), IR drop 1.38% on VDD at
105.9 mW, 0 opens and 0 shorts over 72,390 nets, LVS and equivalence pass, ``frozen`` 7
of 7, cells_added 301 (at most 328), nets_rerouted 745 (at most 938; the 510 routed
nets and the 236 removed cells' nets), coverage 99.6% of lines, mutants 30 of 30 and 20
of 20. ``rebuilt``, ``slack``, ``electrical``, ``goals`` and ``record`` failed only on
their pending rows, which nothing under them failed any more, so the rows were taken
out. The run wrote the ECO's 18 figures to ``runs/signoff.csv``.

What failed::

   FAIL  routing      fail rules/Corner_Spacing/M2: 25 ..., rules/Corner_Spacing/M3: 79 ...
   FAIL  drc          fail rule/M2.S.6: 6 of 'Min. corner-to-corner spacing between two M2 : 20nm'
                      fail rule/M3.S.6: 33 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   SIGNOFF FAIL wqe_engine-eco1 (not signed off): 24 passed; failed: routing, drc, slack,
         electrical, rebuilt, goals, record

``make check-own-eco1`` passes on pass 1's layout: four-state reset on the
resynthesized netlist and the patched RTL, SLVT share, 20 chains, scan shift,
utilization, clock transition and pins.

Sign-off of pass 3's layout
---------------------------

``make eco1 eco1-views`` took pass 3's database on: the post-route repair found
nothing to repair (setup +41.0 ps, hold +8.2 ps, no slew miss), 71,862 nets keep their
wires (227 changed, 301 added, 236 removed), and the LEF equals
``views/wqe_engine.lef``; the Liberty and SDC views came out equal to pass 1's.
``signoff run signoff/wqe_engine_eco1.toml`` (21 minutes)::

   SIGNOFF OPEN wqe_engine-eco1 (not signed off): 29 passed; open: routing, drc
   OPEN  drc      fail rule/M3.S.6: 10 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   OPEN  routing  fail rules/Corner_Spacing/M2: 4, rules/Corner_Spacing/M3: 23

Setup +41.0 ps at SS in func and mbist (TT +144.5, FF +193.8; shift +913.8, +940.2,
+953.7), hold +15.8, +13.2 and +8.2 ps at SS, TT and FF, no slew miss (worst
315.3 ps), port registers of ``clk_core`` within 27.4 ps, IR drop 1.38%, ``frozen`` 7 of
7 with nets_rerouted 763 and cells_added 301, and ``record`` 20 of 20 against the
first pass's figures. ``make check-own-eco1`` passes on this layout too.

What is open
------------

* ECO 1 is not signed off: 27 corner spacings under 20 nm between rerouted and held
  wires remain (``routing``; 10 in the deck's windows, ``drc``), 9 of them beside
  clock nets, which get no guard. The router does not check corner spacing against
  special wiring; the guards cleared 105 to 27 in three passes. Not tried: guards on
  clock nets that keep a pin's access free, more passes, and routing the held clock
  leaf nets again.
* The stage's three passes ran partly by hand (above); a clean ``make eco1`` of the
  committed scripts was not run in this record.
* The macros' timing views are typical only, so the slack figures are estimates.

Files
-----

The stage's logs are in ``build/eco1/route/`` (``place.log``, ``route1.log`` to
``route9.log``, ``splice.log``, ``splice2.log``, ``splice3.log``, ``check1.log`` to ``check3.log``,
``released.txt``, ``guards.txt``), the sign-off runs' in ``build/signoff/eco1/`` (pass 1) and ``build/signoff/eco1p3/`` (pass 3).
