ECO 2 run 020: release 1.1's logic mended, and trial layouts by the release flow
===================================================================================

ECO 2 mends three faults of release 1.1's logic and times ``scan_en`` in shift mode
(``doc/design_review.rst``, rows F1 to F4). Its patches, ``eco/eco2/rtl.patch``,
``tb.patch`` and ``constraints.patch``, apply after ECO 1's to copies of ``rtl/``,
``tb/`` and ``constraints/`` (``make eco2-src``), and the release flow lays the patched
copy out anew in ``build/eco2`` (``make eco2``). This run made two trial layouts of
earlier states of the RTL patch. Neither is release 1.2: the RTL changed after each,
and the layout of the committed RTL has not been made.

Why not an ECO on release 1.1's layout
--------------------------------------

* The ECO 1 stage copies the cones of changed registers into the database and pairs the
  registers of the two netlists by name. Run on release 1.1's resynthesized netlist and
  ECO 2's, it stops at once::

     eco1: endpoints differ, release only [('u_front.u_issuer.u_requests.entries\\[0\\]\\[0\\]', 'D'), ...],
     ECO only [('u_front.u_issuer.request_contents\\[0\\]', 'D'), ...]

  The busy search reads every entry of the request queue, so Yosys names the queue's
  568 registers after the new port. The stage would need register pairing by function
  before it could copy anything.
* Release 1.1's routed database is not in the repository, and the routed stages have
  given different databases on different machines (README, Repeatability). An ECO
  would be made on a rebuilt database, not on the one signed off.
* ``make signoff`` would rebuild release 1.0 (about 3 hours with its sign-off), ECO 1
  (about 3.5 hours, run 019) and then ECO 2, over nine hours on 8 threads.

The new layout keeps release 1.0's outline, pins and pin order, which the NIC top has
placed twice; its sign-off holds them with ``[frozen]`` against release 1.0's floorplan
database.

What changed
------------

* RTL (``eco/eco2/rtl.patch``). The fetch issuer matches QUEUE_SELECT against the fetch
  result stage, the fetch result register, every occupied entry of the request queue
  and its issue record, and the slot table ORs that and a match on its own copy of the
  issue record into the registered busy bit (F1). The front unit's core-ready flag falls
  when a BIST run starts and rises only at the end of the next sweep, and it now gates
  the decoder's pool reads as well as doorbells and fetches; register accesses wait for
  the sweep alone (F2). The comparators' results are cleared by a run's start only, not
  by a core reset (F3).
* Bench (``eco/eco2/tb.patch``): the tests of ``doc/verification.rst``.
* Constraints (``eco/eco2/constraints.patch``): the shift mode sets no case analysis on
  ``scan_en`` (F4).
* Flow: ``flow/repair.tcl``, ``flow/eco.tcl`` and ``scripts/check_clock_slew.tcl`` take
  the case analysis on ``scan_en`` off before they read the shift constraints, as they
  did for ``mbist_en``, since the functional mode's 0 stayed in the session and would
  have left the scan chains untimed in shift. The ECO 2 make targets run the release
  flow in ``build/eco2/root/``, which links the patched constraints (``doc/flow.rst``).
* Sign-off (``signoff/wqe_engine_eco2.toml``): the same locked limits, the patched copy,
  the constraints per mode, ``[frozen]`` on release 1.0's floorplan database (ports,
  pins, pin order, outline), and one more crossing: in shift mode, with ``scan_en``
  free, ``mbist_en`` reaches the first flop of its synchronizer through the scan mux.

Trial layouts
-------------

Both trials ran the release flow at 8 threads, ``make eco2`` in the working tree for the
first and in a clean clone for the second.

#. Commit d735483, in the working tree, every stage to the final database and views,
   then ``signoff run signoff/wqe_engine_eco2.toml`` and ``make check-own-eco2``.
   Global routing took 60 minutes and detailed routing 80 minutes, both slowed by other
   jobs on the machine; the router ended with 0 violations. The bench's issue sweep,
   written while this layout ran, then found a fault of the mend: the request queue's
   occupied entries were counted with a distance that a size cast had widened before it
   could wrap, so an entry below the read pointer after a wrap read as free, and
   QUEUE_STATUS could read 0 while the queue's read waited there (fixed in 47f057d).
#. Commit 47f057d, in a clean clone. Stopped in its detailed routing (885 violations
   after the second optimization pass), since the project's four-state reset check
   could not compile that RTL (below), so the layout would not be the one to sign off.

The first trial's sign-off gave::

   SIGNOFF FAIL wqe_engine-eco2 (not signed off): 28 passed; failed: crossings, rebuilt, record
   figures: ... synth_cells=52573 ... cell_area_um2=11666 wire_length_um=5.3407e+05 power_mw=105.89
   period_ns=1 setup_slack_ns=0.016191 hold_slack_ns=0.006131 ...

* ``crossings``: in shift mode, with ``scan_en`` free, ``mbist_en`` reaches the first
  flop of its two-flop synchronizer through the scan mux, which no ``[[crossing]]``
  listed. It is listed since ef52767.
* ``rebuilt`` and ``record``: no views under ``views/eco2/`` and no row in
  ``runs/signoff.csv`` yet; both follow the layout that is signed off.
* Every other check passed, ``slack`` in every mode at SS, TT and FF with scan_en free
  in shift: setup +16.2 ps at SS in func and mbist (worst path from
  ``u_front.u_bank3.step_pi[1]`` through the doorbell check to
  ``u_front.u_ctx_ram3`` ``wd_in[37]``, with a 121.7 ps hold delay cell on it; TT
  +229.6, FF +276.0), hold +6.1 ps at FF (+21.4 SS, +13.6 TT), shift setup +874.6 ps.
  ``frozen`` kept ports, pins, pin order and outline; ``equiv`` proved 15,432
  registers and 411 outputs; ``clocks`` gave the ``clk_core`` port registers within
  33.8 ps of their mean at SS (limit 50; the plan asks for 30); IR drop 1.26%.

``make eco2-scan-en`` on that layout::

   scan_en: SS, setup 1935.0 ps over 15572 endpoints (0 failing), hold 111.6 ps over 15572 endpoints (0 failing)
   scan_en: TT, setup 2690.4 ps over 15572 endpoints (0 failing), hold 75.9 ps over 15572 endpoints (0 failing)
   scan_en: FF, setup 3139.0 ps over 15572 endpoints (0 failing), hold 56.1 ps over 15572 endpoints (0 failing)

The worst setup path at SS runs from the port through two ``HB4`` hold cells and about
40 buffers in series to an SE pin, arriving 3.85 ns after the budget's 4 ns, which the
shift mode's 10 ns period still meets by 1.9 ns. The same script with release 1.0's
shift constraints, which hold ``scan_en`` at 1, stops with ``scan_en: no max path from
scan_en is timed at FF`` and ``SCAN_EN FAIL``.

``make check-own-eco2`` on that layout failed in two checks:

* ``check-xreset`` on the RTL: Icarus 13 cannot elaborate the busy search of
  ``rtl/wqe_fetch_issuer.sv`` as d735483 and 47f057d wrote it (``A reference to a net or
  variable (`e') is not allowed in a constant expression``, a loop index selecting an
  entry of the packed array of request-queue entries inside ``always_comb``). The same
  logic with a generate loop and a reduction, as committed now, compiles and passes
  (``XRESET PASS``), and the bench, coverage and mutants pass on it. The netlist check
  passed on the trial's netlist.
* ``check-clock-slew``: 83.3 ps at SS on ``clkbuf_leaf_36_clk_core/A`` in every mode
  against the SDC's 80 ps (78.3 TT, 78.8 FF); release 1.1 read 70.0 ps.

The SLVT share (0.3%), the chains (20 of 771 to 772 flops), the scan shift, the
utilization (52.8% after the clock tree, 53.9% final) and the pins passed.

Why the committed RTL has no layout yet
---------------------------------------

The change to the busy search that the four-state check needed came after the second
trial had reached detailed routing, and the layout of the committed RTL takes about two
and a half hours before its sign-off. It is the next run.

What is open
------------

* The layout of the committed ECO 2 patch, its views under ``views/eco2/``, its
  figures in ``runs/signoff.csv``, its sign-off and ``make check-own-eco2``.
* The clock transition at SS (83.3 ps against 80 on the first trial) and the
  ``clk_core`` port registers' spread (33.8 ps against the plan's 30), if the next
  layout shows them again.
* The ``scan_en`` tree is a chain of about 40 buffers; it meets the shift budget, but
  its 3.85 ns is far from what a balanced tree would give.
* The macros' timing views are typical only, so the slack figures are estimates.

Files
-----

The first trial's logs: ``build/eco2-trial1/*/`` of the working tree, its sign-off in
``build/signoff/eco2-preview/``, the own checks in ``build/eco2-trial1/checks/`` and the
``scan_en`` reports in ``build/eco2-trial1/final/scan_en_*.txt``. The bench runs on release
1.1's RTL and on the mended RTL: ``build/signoff/tb11*`` and ``build/signoff/tb12*``;
the hand-made mutants: ``build/eco2-mut/`` and ``build/signoff/mut-*``.
