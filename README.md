# Londrina-NSR

Londrina-NSR is the neural supersampling reconstruction tile of a GPU display
engine. It takes a tile of a quarter-resolution frame, 64 input pixels wide
and as tall as the frame, with its motion vectors and the previous output
frame, and produces each input pixel as a 2x2 block of output pixels. A
two-layer INT8 convolutional network on `LANES` = 12 pixel lanes computes a
blend weight and a 3x3 kernel for every pixel; the kernel filters the current
samples and the result is blended with the warped history. The block is one
flat ASAP7 macro at 1.0 GHz with seven SRAMs, a whole-block stall from the
registered output ready, and a weight broadcast along a 4:1 strip.

![Placement of Londrina-NSR](doc/images/placement.png)

The picture is the detailed placement of run 003: the four history banks on
the west, the line buffers and the weight SRAM in the middle of the north
edge, and the lanes on both sides of them.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | function, arithmetic, schedule, memories, flow control, stall and reset, floorplan |
| `doc/interface.rst` | ports, packets, configuration addresses, reset behaviour, conflicts |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `runs/` | run table (`runs/runs.csv`) and a record of each run that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests (pytest), then `signoff run` with the checks
lock, design, bench, coverage and mutants on the RTL, then the flow through
global placement at 1.0 GHz with `signoff run --early` on the placed
database and the floorplan check `scripts/flow_check.py` (and that check on
a bad input, which must fail), and the four-state reset check in Icarus.
A clean checkout took 21 minutes on this 15-core machine.

The project's own checks cover what `signoff` does not measure, each seen
to fail on a bad input (`make checks-bad`):

| Target | Checks |
|---|---|
| `make check-reset` | four-state reset simulation in Icarus: no port unknown after reset |
| `make check-scan` | shift through all eight chains on the netlist after stitching |
| `make check-slvt` | SLVT share of the logic cells, at most 32% |
| `make check-stall` | worst setup slack of the `out_ready` register, func mode, SS |
| `make check-clock-tree` | insertion delay and skew of the built tree |
| `scripts/flow_check.py` | utilization, halos, pin sides, macro orientation, chains, layers |

The design is one flat level, so there is no hierarchy to time flat.

Other targets:

| Target | Does |
|---|---|
| `make bench` | the bench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make -f flow/flow.mk flow-dp` | the flow through detailed placement |
| `make -f flow/flow.mk flow-outline` | recomputes the outline and pin order from a new synthesis |
| `make -f flow/flow.mk flow-sources` | rewrites the supply sources of `signoff/londrina_nsr.toml` from the floorplan's M9 straps |
| `make -f flow/backend_flow.mk route-cts route-grt route-detail route-eco route-final route-image` | the back end stage by stage on the last placement: clock tree with the port registers brought to the mean arrival, global and detailed route, the routed ECO (clock-pin slew at TT, port buffers, timing repair on extracted parasitics), final report and GDS, layout picture |
| `make signoff` | from a clean `build/release`: the flow to GDS, `signoff run signoff/londrina_nsr.toml` (every check, both modes, SS, TT and FF) and `make checks` on that build |

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the asap7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, Python 3 with pytest. The design uses only the
ASAP7 kit and its fakeram macros.

## RTL freeze

The RTL is frozen at commit `47500e7` (`doc/spec.rst`, RTL freeze). The
last changes before it came from the sign-off command's rtl check on run
005's netlist: each unit keeps its own reset register, and no register
stores a bit that is always constant; synthesis keeps the state machines
in their RTL encoding (`-nofsm`). The rtl check passes on the synthesis of
the frozen RTL (run 006). From the freeze on, an RTL change needs a reason
from a report, a review finding or a failing test.

## Targets and results

Every figure names the run that made it (records in `runs/`). The design is
not signed off. Run 004 built the clock tree and routed globally without
overflow; its detailed routing had not converged (20,457 markers after the
first iteration), so no GDS, extraction or whole sign-off run exists yet,
and every slack below rests on placement or global-route parasitics with
the SRAMs' typical-only Liberty (estimates).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | WNS -9.3 ps, TNS -9.6 ps after global route (two input-buffer clock-gate enables behind `hist_valid`, changed in the RTL since, not yet placed) | run 004 | open |
| Placed timing | within 50 ps of the period | +63.3 ps, TNS 0 | run 003 | met |
| Hold | at SS and FF | +11.2 ps at SS, +0.5 ps at FF after global route | run 004 | open until extracted |
| Clock tree | insertion at most 350 ps, skew at most 50 ps (own targets) | 481 ps insertion, 90 ps skew over the flip-flops | run 004 | missed |
| Stall register setup slack | reported | +374.7 ps (`u_egress.ready_q`) | run 003 | recorded |
| Throughput | `row_cycles * LANES / 66` at most 334.56 | 1757.5 x 12 / 66 = 319.5 | bench `workload` | met |
| Backpressure, 30% ready withheld over 16 rows | no beat lost, duplicated or altered | pass | bench `backpressure` | met |
| Bench against the model | bit-exact | 11 of 11 runs pass | `make bench` | met |
| Coverage | 90% lines and branches | 99.8% lines, 98.2% branches | `make test` on a clean clone at 0bd042c | met |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | `make test` on a clean clone at 0bd042c | met |
| Cells | about 50,000 (`LANES` 12 to 20) | 56,419 at 12 lanes (76,340 at 16) | runs 001, 003 | `LANES` = 12 |
| Utilization | 53% at the floorplan | 53.38% (57.43% after the tree, 8,776 hold buffers) | runs 003, 004 | met |
| SLVT share | at most 32% of cells | 14.9% after synthesis, 9.8% placed | run 003 | met |
| Scan | eight chains within 10% | 1,685 and 1,686 flip-flops | run 003 | met |
| Outline | 4:1, at least 326 rows | core 354.51 x 88.83 um, 329 rows | run 003 | set from synthesis |
| Static IR drop | at most 3% per rail | not measured | | open |
| Routing | M2 to M7, no overflow | global route: 0 overflow, M2 30.0%; detailed route not converged | run 004 | open |
| DRC, LVS, antennas | clean | antennas 0 at global route; DRC and LVS not run | run 004 | open |
