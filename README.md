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

The RTL is frozen, and with it the outline of 263.412 x 176.670 um (die_area_um2
46,537). Every figure below comes from commit 2547c49: the layout from `make final`
and the verdict and figures from `signoff run signoff/wqe_engine.toml` on it (run 011,
`runs/011-signoff.rst`). The macros' Liberty is typical only, so every timing and power
figure that involves them is an estimate.

| target | specification | measured | where |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | WNS +33.1 ps at SS, TNS 0, in func and mbist; shift +913.3 ps | signoff slack |
| hold | met at SS, TT and FF, 8 ps uncertainty | worst -1.7 ps (one endpoint at FF in every mode, in `signoff/pending`; SS +1.0, TT +3.7) | signoff slack |
| port registers | within 30 ps of the mean clock arrival | 27.6 ps at worst; clk_core insertion 349.1 ps mean, skew 78.7 ps at SS | signoff clocks |
| slew, load | Liberty's limits | no pin over, clock slew 51.0 ps | signoff electrical |
| segment bus rate | at least 900 beats per 1,000 cycles | 971 (workload run), 982 with beat-by-beat interleaved completions | bench |
| context bank rate | at least 490 RMWs per 1,000 cycles on a saturated bank | 500 | bench |
| pool read to segment pins | at most 7 cycles (first beat 6) | 7 and 6, held by RTL assertions in every bench run | bench |
| MBIST | every macro at 1.0 GHz, failing bit reported against its own macro | all 17 macros, faults in all 17 reported with address and bit; 2,561 cycles as the bench counts them, 2,565 core cycles from the accepted start to done | bench, `doc/integration.rst` |
| cells | about 50,000, ceiling 100,000 | 52,749 after synthesis, 70,588 placed in the final layout (taps, clock tree, hold cells, no fill) | signoff size, placement |
| utilization | 53% at RTL freeze | 52.9% after the clock tree, 53.2% final | `make check-util`, signoff placement |
| routing | no overflow, no DRC | global route overflow 0, 0 router violations, DRC 0 (beyond 55,061 markers of rules that stock blocks break) | signoff routing, drc |
| LVS | clean | pass (metal and vias traced to every pin; no device extraction in the kit) | signoff lvs |
| static IR drop | at most 3% per rail | 1.40% (9.8 mV) at 107.6 mW | signoff ir, power |
| SLVT share | at most 32% of cells | 0.2% | `make check-slvt` |
| scan | 20 chains within 5% | 20 chains of 771 to 772 flops, 2 lockup latches; shift simulation passes on all 20 | `make check-chains`, `make check-scan-shift` |
| verification | bench passes, 90% coverage, mutants | 12 of 12 runs pass, also on both netlists; 99.2% lines, 98.5% branches; mutants 100% of 30 and 100% of 20 | signoff bench, gatesim, coverage, mutants |

## What is closed and what is open

Closed: the specification and interface (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), two Murphi models that pass (`make model`), the full RTL
at TAGS 24, frozen with the outline, the self-checking bench with its reference model,
constraints for the three modes, and the flow from synthesis to the GDS. In the full
`signoff run` every check passes but one: DRC, LVS, routing, placement, grid, IR drop,
power, clocks, slew and load, constraints, exceptions, crossings, equivalence, RTL
match, gate-level simulation on both netlists, coverage and mutants. The project's own
checks (`make check-own`: four-state reset, SLVT share, chains, scan shift,
utilization) pass too, and each was seen to fail on a bad input
(`make check-own-faults`). The SDC sets no limit on clock-path slew, so there is no own
clock slew check.

Open: the block is **not signed off**. The full run (run 011) ended SIGNOFF FAIL on
`slack` alone, and that item now stands in `signoff/pending`, under which
`signoff run --only slack` reads OPEN: one hold path misses by 1.7 ps at FF in every
mode (a scan connection into
`u_back.u_intake.g_tag[12].blocks[0]`), listed in `signoff/pending`. A scripted
change on the routed database, which should mend it, rerouted every net and was
dropped (`runs/010-routed-eco.rst`), so the fix now waits for a change that keeps the
other wires. Other mutant draws than the default leave survivors (`--seed 3`: 27 of 30,
3 listed in `runs/009-mutants.rst`). The macros' timing and power views are typical
only, so their figures are estimates.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | the project's simulation models of the three SRAM macros, with fault injection |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of the message protocol and the context-bank pipeline (`make model`) |
| `constraints/` | SDC by mode (`func`, `mbist`, `shift`), arranged by clock and interface |
| `flow/` | the Tcl flow driven by `make`: synthesis, floorplan, scan, placement, stitching, clock tree, global and detailed routing, final, views |
| `scripts/` | pin order, outline at freeze, floorplan check, GDS stream, reports, and the project's own checks (four-state reset, SLVT share, chains, scan shift, utilization) |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `views/` | the pin order handed to the NIC top |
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
the project's own checks (`make check-own`); it takes about three hours on 8 threads and
runs outside CI.
