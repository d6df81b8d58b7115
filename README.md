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

The routed block, 263.4 x 176.7 um (`make picture` on the final database): front unit
orange, back unit green, control red, other logic, clock and hold cells grey, macros
hatched along the south edge.

## Targets and results

**This commit is release 1.0.** The RTL is frozen, and with it the outline of
263.412 x 176.670 um (die_area_um2 46,537). The release run (run 015,
`runs/015-release.rst`) built every stage from synthesis to the GDS on a clean clone
of commit 9ff427f with `make signoff`, and `signoff run signoff/wqe_engine.toml
--release` on that build gave **SIGNOFF PASS** in the func, mbist and shift modes at
SS, TT and FF, with `signoff/pending` empty; the project's own checks passed on the
same layout. The commits after 9ff427f change only records and documents, so the
design, constraints, flow and views of this commit are those of the release run, and
every figure below comes from run 015 (its sign-off, its `make check-own` and its flow
reports). The macros' Liberty is typical
only, so every timing and power figure that involves them is an estimate.

| target | specification | measured | where |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | WNS +40.5 ps at SS, TNS 0, in func and mbist (TT +144.9, FF +194.5); shift +912.5 ps | signoff slack |
| hold | met at SS, TT and FF, 8 ps uncertainty | +13.7 ps SS, +11.5 ps TT, +6.9 ps FF in every mode (the flow keeps 6 ps inside the block for flat timing at the top) | signoff slack |
| port registers | within 30 ps of the mean clock arrival | 27.8 ps at worst; clk_core insertion 358.5 ps mean, skew 80.6 ps at SS | signoff clocks |
| clock transition | at most 80 ps on every clock pin | 70.0 ps at SS, 66.9 TT, 67.0 FF (a leaf buffer's input); flip-flops 52.9 ps | `make check-clock-slew` |
| slew, load | Liberty's limits | no pin over | signoff electrical |
| segment bus rate | at least 900 beats per 1,000 cycles | 971 (workload run), 982 with beat-by-beat interleaved completions | bench |
| context bank rate | at least 490 RMWs per 1,000 cycles on a saturated bank | 500 | bench |
| pool read to segment pins | at most 7 cycles (first beat 6) | 7 and 6, held by RTL assertions in every bench run | bench |
| MBIST | every macro at 1.0 GHz, failing bit reported against its own macro | all 17 macros, faults reported with address and bit; 2,561 cycles as the bench counts them, on the RTL and both netlists | bench, gatesim, `doc/integration.rst` |
| cells | about 50,000, ceiling 100,000 | 52,749 after synthesis, 72,322 placed (taps, clock tree, hold cells, no fill) | signoff size, placement |
| outline | die_area_um2 at most 46,540 | 46,537 | signoff goals |
| utilization | 53% at RTL freeze | 52.8% after the clock tree, 53.6% final | `make check-util`, signoff placement |
| routing | no overflow, no DRC | global route overflow 0, 0 router violations, DRC 0 on the 98 of 486 windows that the command draws (beyond 55,271 markers of rules that stock blocks break) | signoff routing, drc |
| LVS | clean | pass (metal and vias traced to every pin; no device extraction in the kit) | signoff lvs |
| static IR drop | at most 3% per rail | 1.38% (9.7 mV) at 105.9 mW | signoff ir, power |
| SLVT share | at most 32% of cells | 0.2% | `make check-slvt` |
| scan | 20 chains within 5% | 20 chains of 771 to 772 flops, 2 lockup latches; shift simulation passes on all 20 | `make check-chains`, `make check-scan-shift` |
| pins | edge, layer and order of `views/wqe_engine.pins` | all 835 pins | `make check-pins` |
| verification | bench passes, 90% coverage, mutants | 12 of 12 runs pass, also on both netlists; 99.6% lines, 99.0% branches; mutants 100% of 30 and 100% of 20 | signoff bench, gatesim, coverage, mutants |

## What is closed and what is open

Closed: the specification and interface (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`, each row naming the test or run that covers it), two
Murphi models that pass (`make model`), the full RTL at TAGS 24, frozen with the
outline, the self-checking bench with its reference model, constraints for the three
modes, and the flow from synthesis to the GDS with a post-route repair stage
(`make eco`) that mends hold by swapping cells to their RVT twins without touching a
wire (`runs/013-post-route-repair.rst`); in the release it swapped 5 flip-flops to hold
a 6 ps margin inside the block, and every net kept its wires. The flow repeats
exactly at 8 threads: the release build's clock-tree and routed databases are
bit-identical to those built in the working tree. The release sign-off passes with
the release bars (run 015). The project's own checks (`make check-own`: four-state
reset, SLVT share, chains, scan shift, utilization, clock transition, pin order) pass
on the same layout, and each was seen to fail on a bad input (`make check-own-faults`).
The global-route hold margin of 16 ps comes from a measurement of the loss to
extraction (`runs/012-hold-correlation.rst`). The hand-off views (`make views`) are
committed as text where small enough (`views/`: LEF, Liberty at SS, TT and FF, SDC of
each mode), and the release run found them equal to the ones it built (`rebuilt`, 7 of
7).

Open:
- The routing path of the post-route repair (delay cells, incremental global route and
  detailed routing of the changed nets) was not seen to converge: on run 011 each pass
  of the detailed router took about 20 minutes and the run was stopped in its second
  pass. The swap path mends hold misses of a few ps without it, and the release did not
  need the routing path.
- Mutant draw `--seed 4` leaves 2 survivors (29 of 30 and 19 of 20 caught), for which no port-visible
  test was found (`runs/009-mutants.rst`); the default, `--seed 2` and `--seed 3` draws
  catch all.
- The macros' timing and power views are typical only, so their figures are estimates.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | the project's simulation models of the three SRAM macros, with fault injection |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the message protocol and the context-bank pipeline (`make model`) |
| `constraints/` | SDC by mode (`func`, `mbist`, `shift`), arranged by clock and interface |
| `flow/` | the Tcl flow driven by `make`: synthesis, floorplan, scan, placement, stitching, clock tree, global and detailed routing, post-route repair, final, views |
| `scripts/` | pin order, outline at freeze, floorplan check, GDS stream, reports, and the project's own checks (four-state reset, SLVT share, chains, scan shift, utilization, clock transition, pin order) |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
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
then synthesis, floorplan, scan swap and placement with their checks, the floorplan and
scan check with its failing demonstration, and `signoff run --early` on the placed
database. `make signoff` rebuilds every stage to the GDS and runs the full sign-off and
the project's own checks (`make check-own`); it takes about four hours on 8 threads and
runs outside CI. `make signoff SIGNOFF_FLAGS="--release"` applies the release bars in
the same sign-off run; the sign-off command refuses `--record` together with
`--release`, so figures are recorded in a run of their own.
