# Nagpur-WQE

Nagpur-WQE is the work-queue element (WQE) fetch and decode engine of one 200G port of a
400G RDMA SmartNIC. Host software rings a doorbell with a new producer index; the engine
keeps the producer and fetch indexes of 1,024 send queues in four banked context macros,
schedules ready queues round-robin, issues batched host reads of up to 256 bytes with up
to 24 outstanding tags, stages the completions in a 16 KB pool, and splits every WQE
into control, address-vector, scatter-gather and inline segments on a 256-bit segment
bus at one beat a cycle. The block `wqe_engine` is hardened once, flat, in ASAP7 at
1.0 GHz (about 53,000 cells, 17 SRAM macros with BIST collars, 20 scan chains) and
placed twice at the NIC top.

![layout](doc/layout.png)

Release 1.2's routed block, 263.4 x 176.7 um (`make picture` on ECO 2's final
database, run 021): front unit orange, back unit green, control red, other logic, clock
and hold cells grey, macros hatched along the south edge.

## Releases

**This commit holds release 1.2 (ECO 2), signed off in run 021 (SIGNOFF PASS of
`signoff/wqe_engine_eco2.toml`, every mode at SS, TT and FF) on the layout of commit
732e4fe, whose design and flow this commit keeps.**
ECO 2 makes the QUEUE_STATUS busy bit cover a fetch from its context update until its
read has been issued and its data has left the pool, keeps the doorbell and
read-request ports closed and the decoder from reading the pool from the start of a
BIST run until the next core reset, keeps the BIST results through a core reset, and
times `scan_en` in shift mode, as `doc/interface.rst` and `doc/plan.rst` specify. The
ID stays 0x5751_0002, so software cannot tell release 1.2 from release 1.1 by it.

| release | design | how to build | sign-off |
|---|---|---|---|
| 1.0 | `rtl/`, `tb/`, `models/`, `constraints/`, `design.json`, frozen | `make signoff-release` (`make final views`, `signoff run signoff/wqe_engine.toml`, `make check-own`) | SIGNOFF PASS with the release bars (run 015; again in run 019 from a clean clone) |
| 1.1 | release 1.0 with `eco/eco1/*.patch`, as an all-layer ECO on release 1.0's layout | `make eco1 eco1-views`, then `signoff run signoff/wqe_engine_eco1.toml`, at commit 29fcfde | SIGNOFF PASS with the release bars, every mode at SS, TT and FF (run 019) |
| 1.2 | release 1.1 with `eco/eco2/*.patch` (RTL, bench and shift constraints), laid out anew | `make signoff` (`make eco2 eco2-views`, `signoff run signoff/wqe_engine_eco2.toml`, `make check-own-eco2`) | SIGNOFF PASS, every mode at SS, TT and FF (run 021); own checks pass |

ECO 2 is laid out anew by the release flow, not made on release 1.1's layout. The ECO 1
stage copies changed registers' cones into a database and pairs registers by name, and
ECO 2's resynthesized netlist renames the request queue's 568 registers, whose contents
the busy search now reads, so the stage stops with "endpoints differ". Release 1.1's
routed database is not in the repository, and the routed stages have given different
databases on different machines, so an ECO would be made on a rebuilt database, and
`make signoff` would chain release 1.0, ECO 1 and ECO 2, over nine hours on 8 threads
(`runs/020-eco2.rst`). The new layout keeps release 1.0's outline, pins and pin order,
which its sign-off holds (`frozen`). The ECO 1 stage and its files stay in the tree,
outside `make signoff` and CI, and ran last at commit 29fcfde.

`make signoff` builds release 1.0's floorplan (the start of `frozen`), lays ECO 2 out,
writes its views, and runs its sign-off configuration and the project's own checks
(`make check-own-eco2`). `make signoff-release` rebuilds and signs off release 1.0
alone.

## Targets and results

Release 1.1's figures come from run 019 (`runs/019-eco1.rst`), on which this commit's
release 1.1 is built. Release 1.2's come from run 021 (`runs/021-eco2.rst`): the
layout, sign-off and own checks of commit 732e4fe, whose design, flow and constraints
this commit keeps. The macros' Liberty is typical only, so every timing and power
figure that involves them is an estimate.

| target | specification | release 1.1 (run 019) | release 1.2 (run 021) | where |
|---|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | WNS +38.2 ps at SS in func and mbist (TT +146.3, FF +194.5); shift +913.8 ps | WNS +23.8 ps at SS in func and mbist; at TT +108.5 and FF +145.5, both at an output port; shift +915.1 ps, with `scan_en` free | signoff slack |
| hold | met at SS, TT and FF, 8 ps uncertainty | +13.3 ps SS, +11.6 TT, +7.0 FF | +20.6 ps SS, +12.9 TT, +7.3 FF | signoff slack |
| `scan_en` in shift | 4 ns input budget, setup and hold | not timed (case analysis in every mode) | setup +2,413 ps at SS, hold +19.9 ps at FF over 15,572 endpoints | `make eco2-scan-en` |
| port registers | within 30 ps of the mean clock arrival | 28.1 ps | 25.5 ps at SS (sign-off limit 50) | signoff clocks |
| clock transition | at most 80 ps on every clock pin | 70.0 ps at SS, 66.5 TT, 66.6 FF | 58.2 ps at SS, 52.9 TT, 52.5 FF | `make check-clock-slew` |
| slew, load | Liberty's limits | no pin over; worst 310 ps at SS (limit 320) | no pin over; worst 267 ps (FF) | signoff electrical |
| segment bus rate | at least 900 beats per 1,000 cycles | 971 (workload run), 982 interleaved | 971, 982 | bench |
| context bank rate | at least 490 RMWs per 1,000 cycles on a saturated bank | 500 | 500 | bench |
| pool read to segment pins | at most 7 cycles (first beat 6) | 7 and 6, held by RTL assertions | the same | bench |
| MBIST | every macro at 1.0 GHz, failing bit against its own macro | all 17 macros; a run of 2,565 `clk_core` cycles (2,561 by the testbench's count from its sample of `reg_ack`) on the RTL and both netlists | the same, on the RTL and both netlists | bench, gatesim |
| ECO 2 logic | QUEUE_STATUS busy over fetches in flight, ports closed after a BIST run, BIST results kept through a core reset | the `registers`, `mbist` and `mbist_fault` runs of the ECO 2 bench fail | 12 of 12 runs pass; gatesim 24 of 24 | bench, gatesim |
| equivalence | final netlist equal to the synthesized one and to the RTL | pass: 15,433 registers and 411 outputs proved | pass: 15,433 registers and 411 outputs proved | signoff equiv, rtl |
| frozen layout | outline, ports, pins and pin order of release 1.0 | all kept | all kept | signoff frozen |
| outline | die_area_um2 at most 46,540 | 46,537 | 46,537 | signoff goals |
| utilization | 53% at RTL freeze | 53.6% final (cells 11,729 um2) | 52.8% after the clock tree, 53.8% final (cells 11,851 um2) | `make check-util` |
| routing | no overflow, no DRC | 0 router violations, 0 opens and shorts; DRC 0 on the deck's windows | no overflow; 0 router violations, 0 opens and shorts; DRC 0 on the deck's windows | signoff routing, drc |
| LVS | clean | pass | pass | signoff lvs |
| static IR drop | at most 3% per rail | 1.38% (9.68 mV) at 105.9 mW | 1.26% (8.79 mV) at 105.7 mW | signoff ir, power |
| SLVT share | at most 32% of cells | 0.3% | 0.3% | `make check-slvt` |
| scan | 20 chains within 5% | 20 chains of 771 to 772 flops; shift simulation passes | the same | `make check-chains`, `make check-scan-shift` |
| four-state reset | no control output unknown after reset | passes on the netlist and the patched RTL | passes on the netlist and the RTL | `make check-xreset` |
| verification | bench passes, 90% coverage, mutants | 12 of 12 runs, 99.6% lines, 99.0% branches, mutants 30/30 and 20/20 | 12 of 12 runs, 99.6% lines, 99.0% branches, mutants 30/30 and 20/20; 12 of 13 hand-made mutants of the mend caught, the last one unobservable | signoff bench, coverage, mutants |

## What is closed and what is open

Closed for release 1.0: the specification and interface (`doc/plan.rst`,
`doc/interface.rst`), the review table (`doc/design_review.rst`, each row naming the test
or run that covers it), two Murphi models that pass (`make model`), the full RTL at TAGS
24, frozen with the outline, the self-checking bench with its reference model,
constraints for the three modes, and the flow from synthesis to the GDS with a
post-route repair stage (`make eco`) that mends hold by swapping cells to their RVT
twins without touching a wire (`runs/013-post-route-repair.rst`). The release sign-off
passes with the release bars (runs 015 and 019), and the project's own checks pass on
the same layout, each seen to fail on a bad input (`make check-own-faults`).

Closed for release 1.1 (ECO 1, run 019): clearing counters and ID revision 2, as an
all-layer ECO on release 1.0's layout with every cell kept in place, signed off with the
release bars; its views are under `views/eco1/`.

Closed for release 1.2 (ECO 2, run 021): its specification in `doc/interface.rst` and
`doc/plan.rst`, the review rows F1 to F4, the RTL, bench and constraint patches, and a
new layout of the patched design by the release flow with release 1.0's outline, pins
and pin order. `signoff run signoff/wqe_engine_eco2.toml` gives SIGNOFF PASS, every mode
at SS, TT and FF with `scan_en` timed in shift, and `make check-own-eco2` passes. The
ECO 2 bench passes all twelve runs, and its `registers`, `mbist` and `mbist_fault` runs
fail on release 1.1's RTL (`doc/verification.rst`). Of thirteen hand-made mutants of
the mend twelve are caught, and the one left, the busy search without the fetch result
stage, cannot change an output. The views for the NIC top are under `views/eco2/`
(`doc/integration.rst`), and the figures in `runs/signoff.csv`.

Open:
- The `scan_en` tree is a chain of about 30 buffers (3.4 ns at SS from the port to the
  farthest SE pin); it meets the shift budget by 2.4 ns, but a balanced tree would be
  far shorter.
- The post-route repair's own routing path (delay cells, then routing the changed
  nets on the whole database, `flow/eco_route.tcl`) has not yet run to its end on any
  layout; every layout since release 1.0 has needed only cell swaps, and the one that
  needed more (run 021's first layout) was not finished.
- Mutant draw `--seed 4` on release 1.0 leaves 2 survivors (29 of 30 and 19 of 20
  caught), for which no port-visible test was found (`runs/009-mutants.rst`).
- Release 1.0 and the ECO 1 stage have not been rebuilt at this commit, and
  `make signoff-release` would not give run 015's databases: the clock-tree stage now
  moves tree buffers that stand far from their loads (`doc/flow.rst`), and the scripts
  that load several modes in one session take the case analysis on `scan_en` off
  before the shift constraints. Release 1.0's and 1.1's figures stand for the layouts
  of runs 015 and 019.
- The macros' timing and power views are typical only, so their figures are estimates.

## Repeatability

On one machine the flow repeats bit for bit at 8 threads: the release build of run 015,
made in a clean clone, the working tree, and run 019's clean clone gave clock-tree,
routed and final databases with the same SHA-256 (`979e6516...`, `151165ff...`,
`e07c5aeb...`), and run 015's two GDS files differ only in their header dates. The ECO stage repeats as well: run 019's trial on the working tree's
release 1.0 build and its clean clone gave the same routed and final ECO databases
(`7a321b15...`). A clean build of release 1.0 on another machine
gave the same clock-tree database and every sign-off figure of run 015, with SIGNOFF
PASS and the project's own checks passing, but a different routed database
(`9fb01942...`) and so a different final one (`c0c50d6a...`). Its routed DEF was not
available here, so the nets whose wires differ were not found. The stages from global
routing on therefore depend on the machine, although they repeat on one machine. The
one input that the flow itself varies by machine is the detailed router's allocator:
`libjemalloc2` is preloaded where it is installed. A repeat of the detailed route here
without it was started and stopped for memory, to make room for the ECO's routing, so
whether it explains the difference is not known. What was seen to hold across machines
is the sign-off result and its figures, not the routed database's bits.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | the project's simulation models of the three SRAM macros, with fault injection |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the message protocol and the context-bank pipeline (`make model`) |
| `constraints/` | SDC by mode (`func`, `mbist`, `shift`), arranged by clock and interface |
| `flow/` | the Tcl flow driven by `make`: synthesis, floorplan, scan, placement, stitching, clock tree, global and detailed routing, post-route repair, final, views, and the ECO 1 stage (`eco1_cones.py`, `eco1_place.tcl`, `eco1_route.sh`, `eco1_route.py`, `eco1_splice.py`, `eco1_check.py`, `eco1_wires.py`) |
| `eco/eco1/` | ECO 1's RTL and bench patches and its design description, which name the patched copies under `build/eco1/src` |
| `eco/eco2/` | ECO 2's RTL, bench and shift-constraint patches and its design description, which name the patched copies under `build/eco2/src` |
| `scripts/` | pin order, outline at freeze, floorplan check, GDS stream, reports, and the project's own checks (four-state reset, SLVT share, chains, scan shift, utilization, clock transition, pin order) |
| `signoff/` | the sign-off configurations of release 1.0 (`wqe_engine.toml`), ECO 1 (`wqe_engine_eco1.toml`) and ECO 2 (`wqe_engine_eco2.toml`), the specification's locked limits and the pending list |
| `views/` | the pin order and the text hand-off views (LEF, Liberty, SDC) for the NIC top: release 1.0's, and release 1.1's and 1.2's Liberty and SDC under `views/eco1/` and `views/eco2/` |
| `doc/` | specification (`plan.rst`), interface, integration notes, verification, models, flow, design review |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

## Tools

The project needs the installed `yosys` (with `read_slang`), `openroad`, `verilator`,
`iverilog`, `klayout`, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the
machine's sign-off command `signoff`, which is the project's sign-off: only its verdict
SIGNOFF PASS is signed off. `make model` also needs Debian's `rumur`, and the detailed
router runs with Debian's `libjemalloc2` where it is installed.

## Test command

CI runs `.ci/run`, which calls:

```
make ci
```

That runs `make eco2-src`, then `signoff run signoff/wqe_engine_eco2.toml --only
lock,design,bench,coverage,mutants` on the patched copy, then ECO 2's synthesis,
floorplan, scan swap and placement with their checks, the floorplan and scan check with
its failing demonstration, the flow checks on their bad inputs, and `signoff run
--early` on the placed database. It took 16 minutes 4 seconds on a clean clone of
732e4fe, run beside a detailed route. `make signoff` lays ECO 2 out from a clean
checkout and signs it off, about four and a half hours on 8 threads (run 021), so it
runs outside CI.
