Runs
====

Each row is one run of the flow, and the record named in the first column tells what it
decided. Timing is the functional mode, the worst of SS and FF, as the flow itself
estimates it: ideal clocks at placement, placement parasitics after the clock tree, and
global-route parasitics at routing. Sign-off figures are in the records that name them.
Hold is the worst hold slack. Area is the utilization of the core by cells, taps and
macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area
   * - 001, before the fix
     - place
     - -524.8
     - -43,604
     - +9.9
     - not run
     - not run
     - 58.1%
   * - 001, after the fix
     - place
     - +62.5
     - 0
     - +9.9
     - not run
     - not run
     - 59.3%
   * - 003, plain hold buffers
     - cts
     - -529.6
     - -48,817
     - +8.3
     - not run
     - not run
     - 61.5%
   * - 003, delay cells
     - cts
     - -532.8
     - -48,656
     - +8.1
     - not run
     - not run
     - 61.0%
   * - 004, old netlist
     - route, stopped by DRT-0255
     - -582.7
     - not taken
     - +1.6
     - 0
     - not reached
     - 61.5%
   * - 004, fixed RTL
     - route, stopped by DRT-0255
     - +5.7
     - 0
     - +5.1
     - 0
     - not reached
     - 63.9%
   * - 005, macros on the track grid
     - route, stopped at 29 GB
     - +16.1
     - 0
     - +4.8
     - 0
     - 18,817 after the first pass
     - 63.4%
   * - 006, route with two heaps
     - global route without overflow, detailed route not finished at landing
     - not taken
     - not taken
     - not taken
     - 0
     - not reached
     - 63.4%
   * - 007, stacked macros one pitch apart
     - detailed route, stopped in its second pass
     - +7.9
     - 0
     - +4.0
     - 0
     - 18,401 after the first pass, 9,027 at 60% of the second
     - 63.4%
   * - 008, frozen outline
     - final, full sign-off
     - +36.1
     - 0
     - -4.3
     - 0
     - 0
     - 52.9%
   * - 010, change on the routed database
     - detailed route, stopped in its first pass
     - +36.1
     - 0
     - +2.1
     - not taken
     - 791,525 at 30% of the first pass
     - not taken
   * - 011, repairs before detailed routing
     - final, full sign-off (SIGNOFF OPEN)
     - +33.1
     - 0
     - -1.7
     - 0
     - 0
     - 52.9%
   * - 014, post-route repair stage
     - final, signed off
     - +40.5
     - 0
     - +1.7
     - 0
     - 0
     - 52.8%
   * - 015, release 1.0 (6 ps hold margin)
     - final, signed off with the release bars
     - +40.5
     - 0
     - +6.9
     - 0
     - 0
     - 52.8%
   * - 016, ECO 1 on release 1.0 (every net rerouted)
     - final, not signed off
     - -52.4
     - -129.4
     - +4.7
     - not run
     - 0
     - not measured
   * - 017, ECO 1 with only the changed nets routed (three passes)
     - final, SIGNOFF OPEN
     - +41.0
     - 0
     - +8.2
     - not run
     - 27 corner spacings
     - 53.6% final
   * - 018, ECO 1, passes on the last check's nets
     - final, signed off
     - +41.0
     - 0
     - +8.2
     - not run
     - 0
     - 53.6% final
   * - 019, ECO 1, the clock tree's spacing held, from a clean clone (release 1.1)
     - final, signed off
     - +38.2
     - 0
     - +7.0
     - not run
     - 0
     - 53.6% final
   * - 020, ECO 2 laid out anew, first trial (commit d735483)
     - final, SIGNOFF FAIL (crossings, rebuilt, record)
     - +16.2
     - 0
     - +6.1
     - 0
     - 0
     - 52.8%
   * - 020, ECO 2, second trial (commit 47f057d, clean clone)
     - detailed route, stopped
     - not taken
     - not taken
     - not taken
     - 0
     - 885 router violations when stopped
     - not measured
   * - 021, ECO 2, flow of 658c130 (tree buffers at their branch points)
     - post-route repair (its extracted timing), cut off; repeated to global route
     - +8.0
     - 0
     - +6.6
     - 0
     - 0 router violations
     - 52.8%
   * - 021, ECO 2, tree buffers moved to their loads (commit 732e4fe, release 1.2)
     - final, signed off
     - +23.8
     - 0
     - +7.3
     - 0
     - 0
     - 52.8%

From run 008 on, timing is extracted after detailed routing, the worst of SS, TT and FF
as sign-off measures it, and area is the clock-tree stage's utilization, at which the
outline was frozen.

Run 005 has no record of its own: it repeated run 004's fix and was stopped for memory,
which led to ``MALLOC_ARENA_MAX=2`` on the routing stage.

Other records:

* ``002-tags.rst`` sets ``TAGS`` to 24 from cell counts and the workload rate.
* ``011-signoff.rst`` gives the full sign-off run of the frozen outline and its one open item.
* ``013-post-route-repair.rst`` builds the post-route repair stage on run 011's routed database.
* ``014-signoff.rst`` gives the signed-off run: verdict, timing, clock transition and the worst paths.
* ``015-release.rst`` gives the release run of 1.0 from a clean clone: how it was run,
  its verdict with the release bars, stage times, what differs from run 014 and the
  repeatability of the flow.
* ``016-eco1.rst`` gives ECO 1 on release 1.0's final database: the cone, its placement,
  the detailed-route attempts and why only a full reroute finished, timing before and
  after, the sign-off run and what stays open.
* ``017-eco1.rst`` gives ECO 1 with only the changed nets routed: buffers beside the
  drivers, the scratch routing session and splice, the router's check and guarded
  passes, and the sign-off of the first pass's layout.
* ``018-eco1.rst`` gives ECO 1 with passes that route only the nets of the last check's
  markers, guards on the held ones, clock nets included: the passes, the two starts
  that were stopped, and its sign-off (SIGNOFF PASS), whose clock transition on the
  ``clk_reg`` trunk (79.3 ps of 80) led to run 019.
* ``019-eco1.rst`` gives ECO 1 with the clock tree's nets held at their rule's spacing,
  and one ``make signoff`` from a clean clone of both releases: release 1.0 rebuilt
  bit for bit, the ECO's passes, the clock tree's spacing, and the sign-off of release
  1.1 (SIGNOFF PASS with the release bars).
* ``020-eco2.rst`` gives ECO 2: why it is laid out anew and not made on release 1.1's
  layout, the two trial layouts of earlier states of its patch, the first trial's
  sign-off (every check but three passing) and ``scan_en`` timing, the faults of the
  patch that the trials and the bench found, and what is open.
* ``021-eco2.rst`` gives the layout of release 1.2: the clock nets of the first layout
  that no driver size could mend and their cause in the clock-tree stage, the change,
  the second layout, its sign-off, own checks and ``scan_en`` timing, and what is open.
* ``009-mutants.rst`` gives the mutant and coverage runs and the tests they led to.
* ``012-hold-correlation.rst`` measures the hold slack that extraction takes off the
  global-route estimate on run 011's databases, from which the 16 ps hold margin of
  the global-route stage is chosen (``doc/flow.rst``).
* ``signoff.csv`` holds the main figures that the sign-off command's ``record`` check
  compares against: those of run 014, with the slack figures renewed on run 015's build
  by ``signoff run --only slack --record``. Every other figure of run 015 equals run
  014's, apart from the simulator's run time. The rows named ``wqe_engine-eco1`` are
  ECO 1's, written by ``signoff run signoff/wqe_engine_eco1.toml --record`` on run
  017's layout, with the setup slack, hold slack and wire length then set to run 019's
  figures to the precision of its record (``019-eco1.rst``). The rows named
  ``wqe_engine-eco2`` are release 1.2's, written by ``signoff run
  signoff/wqe_engine_eco2.toml --record`` on run 021's layout.
