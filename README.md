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

Release 1.0's routed block, 263.4 x 176.7 um (`make picture` on the final database):
front unit orange, back unit green, control red, other logic, clock and hold cells grey,
macros hatched along the south edge.

## Releases

**This commit is release 1.1: release 1.0's layout with ECO 1, signed off (SIGNOFF PASS,
run 019, built with one `make signoff` from a clean clone).** ECO 1 makes a register write clear each of the four error counters and raises
the ID to revision 2 (0x5751_0002), as `doc/interface.rst` specifies. Release 1.0 stays
as it was signed off, and this commit still builds it unchanged.

| release | design | how to build | sign-off |
|---|---|---|---|
| 1.0 | `rtl/`, `tb/`, `models/`, `constraints/`, `design.json`, frozen | `make final views`, then `signoff run signoff/wqe_engine.toml` | SIGNOFF PASS with the release bars (run 015; again in run 019 from a clean clone, databases equal bit for bit) |
| 1.1 | release 1.0 with `eco/eco1/rtl.patch` and `tb.patch`, applied to copies by `make eco1-src` | `make eco1 eco1-views` on release 1.0's final database, then `signoff run signoff/wqe_engine_eco1.toml` | SIGNOFF PASS with the release bars, `frozen` 7 of 7, every mode at SS, TT and FF (run 019) |

`make signoff` builds release 1.0 and then ECO 1 from a clean clone, and runs both
sign-off configurations and the project's own checks on both databases
(`make check-own`, `make check-own-eco1`).

## Targets and results

Release 1.0's figures come from the release run 015 (`runs/015-release.rst`) of commit
9ff427f, whose design, constraints and flow this commit keeps. Release 1.1's come from
run 019 (`runs/019-eco1.rst`): `make signoff SIGNOFF_FLAGS="--release"` in a clean
clone of commit 2225304, whose flow, scripts and views this commit keeps. That one run
rebuilt release 1.0 with databases equal bit for bit to run 015's and SIGNOFF PASS with
the release bars, then ran the ECO stage on it (`make eco1`, six routing passes),
the ECO's sign-off with the release bars (SIGNOFF PASS) and the project's own checks on
both databases. The macros' Liberty is typical only, so every timing and power figure
that involves them is an estimate.

| target | specification | release 1.0 (run 015) | release 1.1 (run 019) | where |
|---|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | WNS +40.5 ps at SS in func and mbist (TT +144.9, FF +194.5); shift +912.5 ps | WNS +38.2 ps at SS in func and mbist (TT +146.3, FF +194.5); shift +913.8 ps | signoff slack |
| hold | met at SS, TT and FF, 8 ps uncertainty | +13.7 ps SS, +11.5 TT, +6.9 FF (6 ps kept inside the block for flat timing at the top) | +13.3 ps SS, +11.6 TT, +7.0 FF | signoff slack |
| port registers | within 30 ps of the mean clock arrival | 27.8 ps | 28.1 ps | signoff clocks |
| clock transition | at most 80 ps on every clock pin | 70.0 ps at SS, 66.9 TT, 67.0 FF | 70.0 ps at SS, 66.5 TT, 66.6 FF (run 018, before the clock tree's spacing was held: 79.3 ps at SS) | `make check-clock-slew` |
| slew, load | Liberty's limits | no pin over | no pin over; worst 310 ps at SS (limit 320) | signoff electrical |
| segment bus rate | at least 900 beats per 1,000 cycles | 971 (workload run), 982 interleaved | 971, 982 | bench |
| context bank rate | at least 490 RMWs per 1,000 cycles on a saturated bank | 500 | 500 | bench |
| pool read to segment pins | at most 7 cycles (first beat 6) | 7 and 6, held by RTL assertions | the same | bench |
| MBIST | every macro at 1.0 GHz, failing bit against its own macro | all 17 macros; a run of 2,565 `clk_core` cycles (2,561 by the testbench's count from its sample of `reg_ack`) on the RTL and both netlists | the same | bench, gatesim |
| counters and ID (ECO 1) | a write clears a counter, no event lost, ID 0x5751_0002 | (revision 1) | 12 of 12 runs pass on the patched RTL and both netlists; every run fails on release 1.0's RTL | bench, gatesim |
| equivalence | final netlist equal to the synthesized one and to the RTL | pass | pass: 15,433 registers and 411 outputs proved | signoff equiv, rtl |
| cells | about 50,000, ceiling 100,000 | 52,749 after synthesis, 72,322 placed | 52,536 after resynthesis; 301 added (295 of the cone, 6 buffers), 236 removed, 20 new cells sized | signoff size, frozen |
| frozen layout | ports, pins, pin order, outline, clock tree and placement of release 1.0 | (start) | all kept; 236 removed cells listed; 71,843 nets keep their wires | signoff frozen |
| change size | bounds from the cone: cells added at most 328, nets rerouted at most 938 | (start) | 301 cells added, 783 nets rerouted | signoff goals |
| outline | die_area_um2 at most 46,540 | 46,537 | 46,537 | signoff goals |
| utilization | 53% at RTL freeze | 52.8% after the clock tree, 53.6% final | 53.6% final (cells 11,729 um2) | `make check-util` |
| routing | no overflow, no DRC | 0 router violations, DRC 0 on the deck's windows | 0 router violations, 0 opens and shorts; DRC 0 on the deck's windows (106 corner spacings after the first routing pass, 0 after the sixth) | signoff routing, drc |
| LVS | clean | pass | pass | signoff lvs |
| static IR drop | at most 3% per rail | 1.38% (9.7 mV) at 105.9 mW | 1.38% (9.68 mV) at 105.9 mW | signoff ir, power |
| SLVT share | at most 32% of cells | 0.2% | 0.3% | `make check-slvt` |
| scan | 20 chains within 5% | 20 chains of 771 to 772 flops; shift simulation passes | the same chains; shift simulation passes | `make check-chains`, `make check-scan-shift` |
| pins | edge, layer and order of `views/wqe_engine.pins` | all 835 pins | all 835 pins, and unchanged (signoff frozen) | `make check-pins`, signoff frozen |
| verification | bench passes, 90% coverage, mutants | 12 of 12 runs, 99.6% lines, 99.0% branches, mutants 30/30 and 20/20 | 12 of 12 runs, 99.6% lines, 99.0% branches, mutants 30/30 and 20/20; four-state reset passes on the resynthesized netlist and the patched RTL | signoff bench, coverage, mutants; `make check-xreset` |

## What is closed and what is open

Closed for release 1.0: the specification and interface (`doc/plan.rst`,
`doc/interface.rst`), the review table (`doc/design_review.rst`, each row naming the test
or run that covers it), two Murphi models that pass (`make model`), the full RTL at TAGS
24, frozen with the outline, the self-checking bench with its reference model,
constraints for the three modes, and the flow from synthesis to the GDS with a
post-route repair stage (`make eco`) that mends hold by swapping cells to their RVT
twins without touching a wire (`runs/013-post-route-repair.rst`). The release sign-off
passes with the release bars (run 015), and the project's own checks (`make check-own`:
four-state reset, SLVT share, chains, scan shift, utilization, clock transition, pin
order) pass on the same layout, each seen to fail on a bad input (`make
check-own-faults`). The hand-off views are committed as text where small enough
(`views/`: LEF, Liberty at SS, TT and FF, SDC of each mode), and the release run found
them equal to the ones it built (`rebuilt`, 7 of 7).

Closed for ECO 1: its specification in `doc/interface.rst`, the RTL and bench patches,
and their verification. The patched bench passes all twelve runs (`signoff run
signoff/wqe_engine_eco1.toml --only lock,design,bench`, also in CI), every run fails on
release 1.0's RTL, and the default and `--seed 2` mutant draws catch 30 of 30 and 20 of
20 (`doc/verification.rst`). The ECO stage (`make eco1`, `doc/flow.rst`) proves which
registers changed (66 of 17,522 endpoints, by Yosys), copies their cones into release
1.0's final database (295 cells added, 236 removed, the resynthesized cone being 328
gates), buffers six start-cell nets that the new logic slowed, places the new cells in
free sites with every start cell locked, and routes only the changed nets while every
other net keeps release 1.0's wires. Its check after each routing pass finds, with the
router's own checker, the corner spacings that the router cannot see against held
wires, and the next pass routes only the last pass's nets in them, with guards on the
held ones (106 markers after the first pass, then 47, 18, 10, 5 and 0). The routing
holds the clock tree's nets at their non-default rule's double spacing, so that no
rerouted wire runs on the next track beside them (2 such nets and 0.1 um in all,
`build/eco1/final/ndr.txt`), and the clock transition stays as in release 1.0.
On run 019's layout the ECO's sign-off gives SIGNOFF PASS with the release bars:
timing at SS, TT and FF in every mode (setup +38.2 ps, hold +7.0 ps), slew and load,
routing and the deck's DRC, `frozen` (ports, pins, pin order, outline, clock tree,
placement), the change's bounds (301 cells added, 783 nets rerouted), LVS,
equivalence, IR drop and the record; its LEF equals `views/wqe_engine.lef`, its Liberty
and SDC views equal those committed under `views/eco1/`, and `make check-own-eco1`
passes. One `make signoff` from a clean clone built and signed off both releases
(run 019).

Open:
- `make signoff` takes about six and a half hours on 8 threads (release 1.0 with its
  sign-off and checks about three, the ECO about three and a half), and in run 019 the lock was compared by `signoff
  lock` in the working tree, since a clone has no locked copy beside it (`lock` N/A).
  The clone was checked out at 00b7134 and moved to 2225304 before its ECO stage began;
  the two differ only in the ECO's routing (`runs/019-eco1.rst`).
- The post-route repair's own routing path (delay cells, then routing the changed
  nets on the whole database, `flow/eco_route.tcl`) stays unproven: it stops in
  `repair_design` with RSZ-0074 on routed databases, and it routes on the whole
  database, where the router stopped with DRT-1231 in run 016. ECO 1 needed no
  post-route repair.
- Repeatability across machines: see below.
- Mutant draw `--seed 4` on release 1.0 leaves 2 survivors (29 of 30 and 19 of 20
  caught), for which no port-visible test was found (`runs/009-mutants.rst`).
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
| `scripts/` | pin order, outline at freeze, floorplan check, GDS stream, reports, and the project's own checks (four-state reset, SLVT share, chains, scan shift, utilization, clock transition, pin order) |
| `signoff/` | the sign-off configurations of release 1.0 (`wqe_engine.toml`) and of ECO 1 (`wqe_engine_eco1.toml`), the specification's locked limits and the pending list |
| `views/` | the pin order and the text hand-off views (LEF, Liberty, SDC) for the NIC top |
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

That runs `signoff run signoff/wqe_engine.toml --only lock,design,bench,coverage,mutants`,
then `make eco1-src` and `signoff run signoff/wqe_engine_eco1.toml --only
lock,design,bench` on the patched copy, then synthesis, floorplan, scan swap and
placement with their checks, the floorplan and scan check with its failing
demonstration, and `signoff run --early` on the placed database. It took 13 minutes on a
clean clone. `make signoff` rebuilds release 1.0 to the GDS, then ECO 1, and runs both
sign-off configurations and the project's own checks on both; release 1.0 with its
sign-off and checks takes about three hours on 8 threads, and the ECO with its sign-off
and checks about four more (run 019), so it runs outside CI. `make signoff SIGNOFF_FLAGS="--release"` applies the release bars in the same
sign-off runs; the sign-off command refuses `--record` together with `--release`, so
figures are recorded in a run of their own.
