Implementation flow
===================

The block is built by a small Tcl flow in ``flow/``, run by the root ``Makefile``.
Yosys synthesizes the RTL flat, and OpenROAD takes the netlist through floorplan,
scan flop swap, placement, scan stitching, clock trees, global and detailed routing to
the final database, from which KLayout streams the GDS. Every stage reads the previous stage's result and writes
its own database under ``build/flow/STAGE/``, beside its log and reports.

Running the flow
----------------

You run every command from the repository's root. The flow needs the installed
``yosys``, ``openroad`` and ``signoff`` commands and the ASAP7 platform under
``$FLOW_HOME/platforms/asap7``, whose files are read where they lie.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make synth``
     - ``build/flow/synth/wqe_engine.v`` and ``cells.txt``
   * - ``make floorplan``
     - ``build/flow/floorplan/wqe_engine.odb``: macros, taps, power grid and pins
   * - ``make scan``
     - ``build/flow/scan/wqe_engine.odb``: scan flops in place of plain flops
   * - ``make place``
     - ``build/flow/place/wqe_engine.odb``, with ``timing_func.txt`` and
       ``timing_mbist.txt`` at SS
   * - ``make check-floorplan``
     - the floorplan and scan check on the placed database
   * - ``make test-check-floorplan``
     - shows that the check rejects a pin order with two pins swapped
   * - ``make test-flow-checks``
     - shows that each flow check stops on its bad input
   * - ``make early``
     - ``signoff run signoff/wqe_engine.toml --early`` on the placed database
   * - ``make ci-flow``
     - all of the above, as CI runs them
   * - ``make stitch``
     - ``build/flow/stitch/wqe_engine.odb``: 20 scan chains stitched in placement order
   * - ``make cts``
     - ``build/flow/cts/wqe_engine.odb``: clock trees and repair, with timing of every
       mode at SS and FF and clock arrivals at each corner
   * - ``make route``
     - ``build/flow/route/global.odb`` after global routing and its repair, then
       ``wqe_engine.odb`` after detailed routing and fill
   * - ``make final``
     - ``build/flow/final/wqe_engine.odb``, DEF, SPEF, GDS and the timing reports
   * - ``make signoff``
     - the current design, ECO 2 laid out anew (below): release 1.0's floorplan for
       the frozen pins, every stage of ECO 2 to the GDS and its views,
       ``signoff run signoff/wqe_engine_eco2.toml`` and ``make check-own-eco2``
   * - ``make signoff-release``
     - every stage of release 1.0 to the GDS and its views, ``signoff run
       signoff/wqe_engine.toml`` and ``make check-own``
   * - ``make check-own``
     - the project's own checks on the final database (see below)
   * - ``make views``
     - the hand-off views in ``build/views`` (:doc:`integration`)
   * - ``make picture``
     - ``doc/layout.png`` from the final database
   * - ``make pins``
     - regenerates ``views/wqe_engine.pins`` from the RTL ports

``TAGS`` (default 24) sets the number of outstanding read tags, ``FLOW`` the build
folder and ``THREADS`` (default 8) the OpenROAD thread count.

Each stage keeps a stamp, ``inputs.sha``, with the SHA-256 of its scripts, settings,
constraints and input database. Make rewrites the stamp only when that content
changes, so a run restarts from the first stage whose inputs differ. Touching a file
without changing it rebuilds nothing, and a stage whose output comes out identical
does not rebuild the stages after it.

Stages
------

Settings are in ``flow/settings.tcl``, grouped by stage. Checks shared by the stages
are in ``flow/checks.tcl``.

Synthesis
   ``flow/synth.tcl`` reads the RTL with ``read_slang``, flattens it and maps it at the
   slow corner (SS) with a 1,000 ps delay target. Logic and flip-flops are mapped to
   LVT only, and flip-flops only to ``DFFHQNx1``, which has the scan twin ``SDFHx1``.
   SLVT is left to timing repair in placement, which spends it only on failing paths.
   The ``ICGx1`` clock gates of ``wqe_clock_gate`` are kept as instantiated.

Floorplan
   ``flow/floorplan.tcl`` sets the frozen 263.412 x 176.670 um outline, places the macros by
   ``flow/macros.tcl``, cuts the rows around them, adds taps, builds the power grid by
   ``flow/pdn.tcl`` and places the pins by ``flow/pins.tcl``. The core keeps one row
   from the south edge and four sites from the west and east edges, so that no rail
   reaches the die edge, and 0.9 um from the north edge, where the bus pins are.

Scan
   ``flow/scan.tcl`` replaces each ``DFFHQN`` flop with the ``SDFH`` flop of the same
   size and flavour and connects its scan enable to ``scan_en``. The reset
   synchronizers' flops have an asynchronous reset and no scan twin, so they stay.
   The scan inputs stay open until the chains are stitched after placement.

Placement
   ``flow/place.tcl`` runs timing-driven global placement in the functional mode with
   the platform's layer RC, buffers the ports, repairs slew, capacitance and fanout,
   repairs setup at SS and legalizes. ``flow/timing.tcl`` then reports the functional
   and MBIST modes in sessions of their own, with scan flops, clock gates, 5% OCV and
   the uncertainty in place and ideal clocks.

Scan stitching
   ``flow/stitch.tcl`` builds 20 chains of equal length within one flop. Each chain
   takes a horizontal band of flops, chain 0 the northernmost, ordered in serpentine
   columns. The few ``clk_reg`` flops join a chain in its middle between two lockup
   latches (``DLLx1``), and no chain ends on a synchronizer's first stage. The scan
   enable and long chain wires are buffered at the shift rate.

Clock trees
   ``flow/cts.tcl`` takes the macros' clock pins off ``clk_core`` and builds both trees
   with ``BUFx4`` to ``BUFx12``, clock wires estimated as M5. Each macro then gets a
   ``BUFx12f`` of its own in the channel it faces, fed from the leaf net whose arrival
   best matches the flops that write the macro. A port register more than 20 ps from
   its clock's mean arrival moves to the leaf within 50 um whose flops arrive nearest
   the mean, because the port budgets count from that mean. A tree buffer that drives
   only buffers and stands more than 30 um outside their box moves to their middle, with
   its dummy loads, and a tree net with eight buffer loads or more spread over more than
   60 um gets a copy of its driver for its far half, so that no tree net carries its
   loads at the far end of a long wire. ``flow/repair.tcl`` repairs
   setup and then hold in the functional, BIST and shift modes in turn, at SS and FF,
   with the ``HB`` delay cells freed for hold. In shift mode the clock gates' ``SE``
   pins are set to unknown first, because the kit's clock gate passes no rising edge
   in the timer while ``SE`` is held at 1, which would leave every gated register
   untimed.

Global routing
   ``flow/global_route.tcl`` routes on M2 to M7 (clocks M4 to M7) with capacity held
   back on M2 (50%), M3 (35%) and M4 to M7 (25%). It repairs slew and load once with
   ``scan_en`` and ``mbist_en`` free, since every mode holds them constant, and then
   every mode again at the routes' parasitics with a hold margin of 16 ps. It legalizes
   and reroutes the changed nets, and must end without overflow.

   The margin comes from run 011's databases (``runs/012-hold-correlation.rst``), where
   extraction kept less hold slack at FF than this estimate showed. Near the margin
   the loss reached 17.0 ps on a scan input, 12.3 ps on a macro input and 13.8 ps on a
   flip-flop's data input. 20 ps is the least margin that keeps every endpoint 2 ps
   clear after extraction, but it gave 7,225 endpoints to repair in the functional
   mode alone, and that repair had not ended after 30 minutes. The loss is 13.9 ps or
   less at 99% of endpoints, so the margin is 16 ps, and the repair after routing
   takes the few endpoints that lose more. Most of the loss is in the clock paths. The estimate
   makes clock nets slower than extraction does, and the register tree and the gated
   trees of ``clk_core`` share only the port, so a path launched from one and captured
   in the other keeps the difference. ``scripts/hold_correlation.tcl`` measures the
   loss again on a new layout.

Detailed routing
   ``flow/route.tcl`` routes from the global routes and must end without violations.
   It then checks antennas, fills every row with the filler of each flavour and
   connects the supplies.

Repair after routing
   ``flow/eco_extract.tcl`` writes the routed DEF and extracts the routed database in
   a session of its own, because the extractor drops the router's patches from the
   wires it reads. ``flow/eco.tcl`` then times every mode at SS and FF with those
   parasitics. Where nothing fails and every hold slack is at least
   ``ECO_HOLD_MARGIN`` (6 ps), it writes the routed database back unchanged and says
   so. Otherwise each endpoint below the margin is mended first by swapping LVT cells
   on its path, from the endpoint back, to their RVT twins, one at a time, keeping
   each swap only where it raises the endpoint's hold slack and leaves the worst setup
   slack at least ``ECO_SETUP_FLOOR`` (30 ps), or where it was if less. The twins have
   the same footprint and pins, so no wire changes. Only a failure that the swaps
   leave (slack below zero) goes on to delay cells, setup and slew repair,
   legalization of the new cells alone and an incremental global route, after which
   ``flow/eco_route.tcl`` routes the changed nets in a session of its own (the
   detailed router stopped with signal 11 when it ran in the timing session) and
   fills the rows again; those delay cells also aim for ``ECO_HOLD_MARGIN``.

   The timer's slew count leaves out the SDC's clock-path limit (80 ps), so the stage
   measures each clock net itself: the worst slew at its input pins over SS and FF,
   against the limit less 2 ps for the rerouting. A clock net over that is a failure,
   and on the way to routing its driving buffer is resized, one size at a time from
   BUFx4, BUFx8 and BUFx12 up to BUFx16f and BUFx24 in the same threshold voltage,
   until the routed parasitics put it under. Tried in run 021 on the routed database
   of run 020's first trial, this took three tree nets from 83.3, 82.5 and 80.0 ps to
   76.2, 77.7 and 74.7 ps with one BUFx24 and two BUFx16f, six nets to route again.
   ``scripts/wire_changes.py`` compares the routed DEF with the final one net by net
   (``build/flow/final/wires.txt``).

   The margin of 6 ps is held inside the block because flat timing of an ASAP7 top
   with both copies' netlists and parasitics has read hold inside a block 4 to 6 ps
   worse than the block timed alone (``signoff help closing``, ASAP7 at 20,000 cells
   and more). The swaps reach it without changing a wire; a margin that needed delay
   cells would mean a detailed route, so the margin alone is never a reason to route
   again.

Final
   ``flow/final.tcl`` checks the repaired database once more and writes the final
   database, DEF and SPEF. ``scripts/stream_gds.py`` merges the cells' GDS in KLayout
   with the platform's layer map, the fakeram macros staying black boxes.

The timing reports after the tree and at the end come from
``scripts/timing_report.tcl``, one OpenROAD session for each mode and corner, and the
clock arrivals from ``scripts/clock_report.tcl``.

ECO 1
-----

ECO 1 (clearing counters, ID revision 2) is a scripted stage on release 1.0's final
database, ``build/flow/final/wqe_engine.odb``, which ``make final`` still builds from the
frozen RTL. Every existing cell keeps its place. Release 1.0 has no spare cells, so the
ECO adds new cells in free sites and changes every layer it needs.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco1-src``
     - ``build/eco1/src/``: copies of ``rtl/`` and ``tb/`` with each
       ``eco/eco1/*.patch`` applied
   * - ``make eco1``
     - ``build/eco1/``: synthesis of the patched copy, the cone copy, placement and
       routing of the new cells, the post-route repair, the final database, DEF, SPEF,
       GDS and timing reports
   * - ``make eco1-views``
     - the ECO's hand-off views in ``build/eco1/views``, and a comparison of its LEF
       with ``views/wqe_engine.lef``
   * - ``make check-own-eco1``
     - the project's own checks on the ECO's layout, netlist and RTL

The stage runs in these steps, each with its log in its own folder:

#. ``flow/synth.tcl`` synthesizes the patched copy with the release's script and
   settings (``build/eco1/synth/``). This netlist is the ECO's ``files.synth``.
#. ``flow/eco1_cones.py`` compares the two netlists endpoint by endpoint (every
   register input, macro input and output port), with registers, macros and ports as
   the cut points. Registers are matched by name, and the 14 that synthesis left
   unnamed by the registers, macros and ports in their fan-in and fan-out. Endpoints
   whose gates differ are proved equal or not by Yosys (``equiv_make`` and
   ``equiv_simple`` on the two cones). Synthesis restructures a third of the design
   between the two runs, so the proof, not the structure, decides which registers
   changed. For each changed register the script copies the new netlist's fan-in cone
   into the database, stopping at any net of the release netlist that computes the
   same logic and still has its driver in the database, reconnects the register's D
   pin, and sweeps the gates that no longer drive anything. It writes every edit as a
   Tcl command (``build/eco1/cones/cones.tcl``) and the lists of added and removed cells
   and changed nets (``cones.json``).
#. ``flow/eco1_place.tcl`` reads release 1.0's final database at SS and FF, takes the
   fill out, starts the incremental global route, replays the edits, places the new
   cells in free sites with every start cell locked and one site of padding beside
   each new cell. Where a start cell's net that gained new loads reads over 300 ps of
   slew at SS with placement parasitics (about 50 ps above extraction on these nets),
   it puts a ``BUFx2`` beside the driver before the new loads (``insert_buffer
   -load_pins``), so that the start cell drives what it drove in release 1.0 plus one
   buffer input, and the buffer drives the wire to the new loads. It then drops
   the wires of every changed net and ends the incremental route; the unchanged nets
   keep the guides of release 1.0's global route. It sizes the new cells at placement
   parasitics with a 50 ps setup margin, every start cell kept as it is
   (``repair_timing`` without buffering), legalizes the resized cells the same way, and
   writes the placed database, its DEF and the global-route guides.
#. ``flow/eco1_route.py`` routes the changed nets in a scratch session read from the
   pass's base DEF (the placed one in the first pass). Every net that keeps its wires
   becomes a special net whose special wiring is the shapes of those wires
   (``flow/eco1_wires.py`` reads the DEF's regular wiring: segments extended by half
   their width, or by the rule's for a net with a non-default rule, vias at their
   points, patches), so that the detailed router treats them as fixed and routes only
   the nets without wires and the released nets. Given the whole block with its wires,
   the router also rips up nets that it was not asked to route, and it stopped with
   DRT-1231 on a pin of such a net, which has no access points (``runs/016-eco1.rst``).
   The router spaces new wires from special wiring at the layer's own spacing, while
   the clock tree's nets carry a non-default rule of double spacing; so each held wire
   of such a net from M3 up gets a second special box, widened on both sides by the
   rule's extra spacing (one track), which keeps the new wires off the next track. The
   box belongs to the scratch session only and never reaches the database (run 018,
   without it, put rerouted wires on the next track beside 45 such nets, the
   ``clk_reg`` trunk among them, ``runs/018-eco1.rst``).
   A violation that remains after 20 passes of the router sends nets to the next round
   (exit status 3): a held net that the violation names, or, for a violation between
   routed nets only, the held nets with shapes within half a micron of it on its layer
   and the layers next to it. Clock nets are released like the others: the clock tree
   keeps its cells and sinks, not every wire. Each round starts from the pass's base
   DEF again with those nets routed as well, at most five rounds a pass.
#. ``flow/eco1_splice.py`` reads the pass's base database, writes the routed wiring of
   each routed net into it with the wire encoder, as the DEF reader does (a non-default
   rule's width included), and checks that no net with two pins or more is left
   without wires. It then runs the release route stage's closing steps: antenna check,
   fill, supplies, placement check. It writes the pass's database and DEF, which are
   the next pass's base, and the lists of the nets that the stage has routed so far
   and in this pass.
#. ``flow/eco1_check.py`` runs the router's own check (``drt::check_drc``) on the
   spliced database, where every net is regular wiring again. The router's
   corner-spacing check does not see special wiring, so a route among held wires can
   leave corner spacings under 20 nm that it never reported (105 in run 017's first
   pass). For each marker between two nets, one routed by the stage and one held in
   the last pass, the routed nets of the marker go to the next pass, and each of
   release 1.0's nets in it gets a guard, a special box of that net over the marker,
   which the router keeps the new wire clear of; should a guard leave a pin no room,
   the round's violation against it releases the guarded net and the guard lapses.
   The next pass routes only those nets and holds every other wire, the earlier
   passes' too, so that each pass works on fewer nets. Markers on one net alone, on
   nets of the last pass alone, or on release 1.0's nets alone are counted and not
   acted on: the last are release 1.0's wires as the checker reads them back.
   ``flow/eco1_route.sh`` runs the rounds, the splice and the check, at most eight
   passes; the last pass's database goes on whatever its check found, for sign-off to
   judge.
#. The release flow's post-route repair (extraction in a session of its own, timing of
   every mode, swaps for hold below ``ECO_HOLD_MARGIN``, repair only where something
   fails) and final stage run on the ECO's database with ``FLOW=build/eco1``.
#. ``scripts/wire_changes.py`` compares the ECO's final DEF with release 1.0's, net by
   net (``build/eco1/final/wires.txt``), and ``scripts/ndr_neighbours.py`` reports the
   rerouted wires on the next track beside a net with a non-default rule
   (``build/eco1/final/ndr.txt``; a report, since sign-off holds such nets to the
   LEF's spacing only).

``scripts/eco1_except.py`` writes the removed cells into ``[frozen] except`` of
``signoff/wqe_engine_eco1.toml`` from ``cones.json``. The configuration includes the
same locked limits as release 1.0, names the patched copy through
``eco/eco1/design.json``, and starts ``[frozen]`` from release 1.0's final database.

ECO 2
-----

ECO 2 (QUEUE_STATUS busy over fetches in flight, ports closed from a BIST run's start
until the next core reset, BIST results kept through a core reset, and ``scan_en``
timed in shift mode) is laid out anew by the release flow. Its patches change the RTL,
the bench and the shift constraints, and ``make eco2-src`` applies them after ECO 1's
to copies of ``rtl/``, ``tb/`` and ``constraints/`` in ``build/eco2/src/``.

The flow's scripts read ``constraints/`` from the folder they run in, so the layout is
made in ``build/eco2/root/``, which links every part of the repository except
``constraints/``, which links the patched copy. Every stage, its stamp and its reports
are those of the release flow, with ``FLOW=build/eco2``.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco2-src``
     - ``build/eco2/src/``: copies of ``rtl/``, ``tb/`` and ``constraints/`` with
       ``eco/eco1/*.patch`` and then ``eco/eco2/*.patch`` applied
   * - ``make eco2``
     - ``build/eco2/``: every stage from synthesis to the final database, DEF, SPEF,
       GDS and timing reports
   * - ``make eco2-global``
     - the same up to ``build/eco2/route/global.odb``
   * - ``make eco2-views``
     - the hand-off views in ``build/eco2/views``
   * - ``make check-own-eco2``
     - the project's own checks on ECO 2's layout, netlist and RTL
   * - ``make eco2-scan-en``
     - ``build/eco2/final/scan_en_SS.txt``, ``_TT`` and ``_FF``: the worst setup and
       hold slack of ``scan_en``'s paths in shift mode and the worst path of each
       (``scripts/scan_enable_timing.tcl``, which fails when no such path is timed, as
       with release 1.0's shift constraints)
   * - ``make eco2-ci-flow``
     - synthesis to placement with the floorplan and flow checks and the early
       sign-off, as CI runs them

ECO 2's shift constraints set no case analysis, so ``scan_en`` is timed from its 4 ns
input budget to every scan flop's SE pin and every clock gate's test enable, and the
clock gates pass the shift clock. Shift mode then also times the functional paths at
10 ns, with ``clk_core`` and ``clk_reg`` as one clock. A session that loads several
modes takes the case analysis on ``scan_en`` off before it reads the shift constraints,
as it does for ``mbist_en`` (``flow/repair.tcl``, ``flow/eco.tcl``,
``scripts/check_clock_slew.tcl``). Release 1.0's shift constraints set the case
analysis again after that, so its shift mode is loaded as before.

``signoff/wqe_engine_eco2.toml`` includes the same locked limits, names the patched
copy through ``eco/eco2/design.json`` and its constraints per mode, and starts
``[frozen]`` from release 1.0's floorplan database, whose ports, pins, pin order and
outline release 1.0's and 1.1's final layouts keep. It lists one crossing more than
release 1.1's: in shift mode ``mbist_en`` reaches the first flop of its synchronizer
through the scan mux, since ``scan_en`` is free there.

Macro placement
---------------

The 17 macros stand in the south band, 84 um high and flush with the core's south
edge. A fakeram has all its pins on its west side, so each pair is mirrored about a
12 um channel that both pin sides face, and the pinless sides abut. ``MY`` turns a
macro's pins to the east. The script finds each macro by its wrapper's name.

.. list-table::
   :header-rows: 1

   * - x from the core's west edge (um)
     - macros, west to east
   * - 0 to 91
     - contexts 0 (``MY``) and 1 (``R0``) about channel A, 2 (``MY``) and 3 (``R0``)
       about channel B
   * - 91 to 120
     - ready lists 0 and 1 (``MY``) and 2 and 3 (``R0``) in two columns about one
       channel, the even list above
   * - 120 to 231
     - the slot metadata (``R0``) behind its own channel, then the pool in four
       columns, slice s holding ``u_pool_ram`` s (bank 0) on ``u_pool_ram`` s+4
       (bank 1), mirrored in pairs about two channels

Rows are cut 1 um around every macro, which keeps standard cells 1 um clear of it.

Pins and power grid
-------------------

``views/wqe_engine.pins`` holds the pin order, one pin a line with its edge and
layer. ``scripts/pin_order.py`` writes it from the ports of ``rtl/wqe_engine.sv``:
the north edge carries the doorbell, read-request, completion and segment buses in
that order, west to east, each bit LSB first, on M5. The west edge carries the register
port, MBIST, scan, clock and reset pins, north to south, on M4, above the macro band.
``flow/pins.tcl`` spreads each edge's pins evenly on the layer's tracks, keeps them in
file order and steps past the M5 supply straps.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
   * - M1, M2
     - rails along the rows
   * - M5
     - straps 0.12 um wide, 5.4 um pitch, crossing every macro to reach its M4 supply
       pins
   * - M6
     - straps 0.288 um wide, 5.4 um pitch
   * - M7
     - connecting straps 0.544 um wide, 10.8 um pitch
   * - M8, M9
     - mesh of 1.6 um straps at 21.6 um pitch; the M9 straps are the block's supply pins

The vias from M6 to M7 and from M8 to M9 are placed at cut pitches of 0.078 and
0.114 um, because the default arrays break the cut spacing rules there. Signals route
on M2 to M7 and clocks on M4 to M7.

Constraints
-----------

Each mode has one SDC file that sets its periods and case analysis and then sources
the shared files.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``constraints/func.sdc``
     - ``clk_core`` 1,000 ps, ``clk_reg`` 5,000 ps, ``scan_en`` and ``mbist_en`` 0
   * - ``constraints/mbist.sdc``
     - ``clk_core`` 1,000 ps, ``clk_reg`` 5,000 ps, ``scan_en`` 0, ``mbist_en`` 1
   * - ``constraints/shift.sdc``
     - both clocks 10,000 ps, ``scan_en`` 1
   * - ``constraints/clocks.sdc``
     - clocks, uncertainty and derates
   * - ``constraints/ports.sdc``
     - port drivers, loads and delays by interface
   * - ``constraints/crossings.sdc``
     - bounds on clock-domain crossings and asynchronous inputs

Every input is driven by ``BUFx4f_ASAP7_75t_R`` and every output drives 4 fF. Port
delays count from the mean clock arrival at the registers. The scan ports take 40% of
the core period in each mode. Crossings between the two clocks and the inputs
``rst_core_n``, ``rst_reg_n`` and ``mbist_en`` are bounded to one core period with
``set_max_delay -ignore_clock_latency``, and their hold checks are removed.

Checks
------

A stage fails on any of these:

* a warning or error while an SDC file is read, such as a name that matches nothing,
* an unconstrained timing endpoint in the functional or MBIST mode, other than a scan
  input that waits for stitching, an output without an output delay, or an input with
  neither a clock, an input delay nor a maximum delay,
* a macro that is not fixed, lies outside the core or overlaps another,
* an unconnected supply pin or a broken VDD or VSS grid after placement,
* SLVT above 32% of the standard cells after placement.

``scripts/check_floorplan.tcl`` holds the placed database to the floorplan and scan
targets. It reports utilization, and checks the macros' band, stretches, orientation
and channels, the keep-outs, each pin's edge, layer and order against the pin file, the
routing layers, supply pins on M9, and that every flop with a scan twin was swapped.
Once the chains are stitched it checks 20 chains from ``scan_in`` to ``scan_out``
whose lengths are within 5%. ``tests/check_floorplan_swapped_pins.sh`` runs it on a
pin order with ``cpl_data[0]`` and ``cpl_data[1]`` swapped and passes only if the
pin check alone fails. ``tests/flow_checks.sh`` gives each of the flow's own checks a
bad input on the placed database (an SDC naming a missing port, an output without its
delay, two overlapping macros, an open supply pin and a netlist turned to SLVT) and
passes only if every check stops with its own message. Its SDC files are in
``tests/cases/``.

The project's own checks
------------------------

``make check-own`` runs the checks that the sign-off command does not make, each on the
final database unless named, and fails if any fails.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
   * - ``check-xreset``
     - four-state simulation in Icarus of the synthesized netlist and of the RTL, in
       which no control output is unknown after reset
   * - ``check-slvt``
     - SLVT at most 32% of the standard cells
   * - ``check-chains``
     - 20 chains from ``scan_in`` to ``scan_out`` within 5% of each other, a lockup latch
       at each clock change, no chain end on a synchronizer's first stage
   * - ``check-scan-shift``
     - a pattern shifted through every chain in simulation of the final netlist
   * - ``check-util``
     - utilization of cells, taps and macros over the core at 53% plus or minus one
       point on the clock-tree database, where the outline was frozen, and the final
       figure beside it
   * - ``check-clock-slew``
     - transition at every pin of both clock networks within the SDC's clock-path
       limit (80 ps), at SS, TT and FF in each mode

``scripts/check_clock_slew.tcl`` reads the final database with the SPEF beside it at
all three corners and loads each mode's SDC in turn. From each clock's port it follows
the nets forward through every cell whose output the timer counts as clock, and stops at
the clock pins of flip-flops, latches and macros. Each pin's worst rise or fall
transition is held to the limit found in the loaded SDC, which must equal
``CLOCK_SLEW_LIMIT`` (default 80). The check is needed because the timer applies a
``-clock_path`` limit only to ideal clocks, so its own slew report treats a built tree
as data. You get, for each mode and corner, the pins checked, the worst pin and, where
the limit is broken, the nets it is broken on with their drivers. A missing file, an
SDC or SPEF that warns, a clock net without parasitics or a clock that reaches no
register fails the check.

``make check-own-faults`` gives each check a bad input (a cut reset, an all-SLVT
netlist, unbalanced and badly ended chains, a blocked clock gate, a core cut to 90% of
its height, the buffer of the widest clock leaf made ``BUFx2_ASAP7_75t_R``, a clock slew
limit that disagrees with the SDC, missing files) and passes only if every check fails on it.
The weakened buffer must show up among the nets over the limit, since the final
database can fail the check without it.
