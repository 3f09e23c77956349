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
| `make -f flow/backend_flow.mk route-cts route-grt route-detail route-eco route-final route-image` | the back end stage by stage on the last placement: clock tree with the port registers brought to the mean arrival, global and detailed route, the routed ECO (clock-pin slew at TT, port buffers, timing repair on extracted parasitics; does not work yet, see runs/005), final report and GDS, layout pictures |
| `make signoff` | from a clean `build/release`: the flow to GDS, `signoff run signoff/londrina_nsr.toml` (every check, both modes, SS, TT and FF) and `make checks` on that build; not yet run end to end (run 005 ran its stages one by one) |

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
not signed off. Run 005 is the first full pass: the RTL of `0bd042c` from
synthesis to GDS, routed clean, and the whole `signoff run` on it (both
modes at SS, TT and FF). It ended SIGNOFF FAIL on the items listed in
`signoff/pending`, each with its figure: two hold endpoints 0.7 ps short
at FF, 28 clock pins over the 60 ps slew at TT, two data pins over the
slew limit at SS, eight `scan_out` ports without a buffer, the static drop
at the weight SRAM, and the M8 and V8 spacing of the supply grid, plus
the rtl check on the RTL before the freeze. The RTL was then changed for
the rtl check and frozen (`47500e7`); run 006 has taken the frozen RTL
through the clock tree. The routed ECO (`flow/route_eco.tcl`) that was to
mend the timing and port items does not work yet (runs/005).

![Routed layout of run 005](doc/images/layout.png)

Run 005's routed database, wires on M2 to M7 (supply hidden): the four
history banks on the west, the line buffers and the weight SRAM in the
middle of the north edge. `doc/images/layout_units.png` shows its cells
by unit; `doc/images/placement.png` is run 003's placement.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock, setup | 1.0 GHz, SS, 5% derates, 30 ps uncertainty | WNS +30.7 ps at SS, +199.7 ps at TT, +263.0 ps at FF (func, extracted, `signoff` slack) | run 005 | met |
| Hold | at SS, TT and FF | +10.4 ps at SS, +7.0 ps at TT, -0.7 ps at FF (2 of 28,022 endpoints, `in_valid` to `u_ingress.write_ptr[0]`) | run 005 | open |
| Frozen RTL through the tree | | SS setup +4.8 ps, hold +6.1 ps; FF hold +5.0 ps (placement parasitics) | run 006 | recorded |
| Clock-pin slew | at most 60 ps at TT | 79.7 ps, 28 of 13,486 pins over (`signoff` clocks) | run 005 | open |
| Port registers at the mean arrival | within 20 ps at SS after the tree (flow's own target) | -14.8 to +18.2 ps of 398.4 ps (1,166 flip-flops) | run 005 | met |
| Clock tree | insertion at most 350 ps, skew at most 50 ps (own targets) | 432.6 ps insertion, 131.0 ps skew, extracted (`make check-clock-tree`) | run 005 | missed |
| Stall register setup slack | reported | +50.4 ps (`u_egress.ready_q` launching to a lane clock-gate enable; capture +259.3 ps), extracted (`make check-stall`) | run 005 | recorded |
| Throughput | `row_cycles * LANES / 66` at most 334.56 | 1757.5 x 12 / 66 = 319.5 | bench `workload` | met |
| Bench against the model | bit-exact | 11 of 11 runs pass on the RTL, and on the synthesized and final netlists from three random starts and all ones (`signoff` gatesim 22 of 22) | run 005 | met |
| Coverage | 90% lines and branches | 99.8% lines, 98.2% branches | CI at `47500e7` | met |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | CI at `47500e7` | met |
| RTL against the netlist | proved (`signoff` rtl) | passes on the frozen RTL's synthesis (7 of 7); fails on run 005's netlist, whose RTL predates the two fixes | runs 005, 006 | open until a layout of the frozen RTL |
| Cells | about 50,000 (`LANES` 12 to 20) | 56,351 after synthesis of the frozen RTL (57,421 in run 005) | runs 005, 006 | `LANES` = 12 |
| Utilization | 53% at the floorplan | 52.90% (frozen RTL), 52.92% (run 005) | runs 005, 006 | met |
| SLVT share | at most 32% of cells | 12.4% of 62,205 logic cells, final netlist (`make check-slvt`) | run 005 | met |
| Scan | eight chains within 10%, shifted on the final netlist | 1,685 and 1,686 flip-flops; all eight shift bit-exact (`make check-scan`, 684 s in Icarus) | run 005 | met |
| Outline | 4:1, at least 326 rows | core 355.86 x 89.10 um, 330 rows (frozen RTL); run 005 used 356.94 x 89.37 um | runs 005, 006 | set from synthesis |
| Routing | M2 to M7, no overflow, no marker | global route 0 overflow; detailed route 0 markers after 2 h 54 min on 14 threads | run 005 | met |
| Power | reported, SRAMs at 3 mW and 2 mW | 57.2 mW on the workload at 1 GHz (37.8 mW in the SRAMs, 6.7 mW clock, 1.0 mW leakage; `signoff` power) | run 005 | recorded |
| Utilization after routing | | 55.67% of the core (62,205 cells, 10,238 um2, and the SRAMs) | run 005 | recorded |
| Static IR drop | at most 3% per rail | VDD 7.68%, VSS 9.77%, both at the weight SRAM | run 005 | open |
| DRC | clean | 38 M8.S.1 and 3,491 V8.S.1-2 markers in the supply grid's via stacks (74 of 370 windows) | run 005 | open |
| LVS | every pin on its net | pass (7 of 7; metal and vias traced, as the kit has no LVS deck) | run 005 | met |
| Antennas | clean | the kit has no antenna rules (N/A) | run 005 | N/A |

`runs/signoff.csv` holds run 005's main figures, written by `signoff run
--record`; the `record` check compares later runs with it.

The `lock` check read N/A in run 005 because the run was made from a
separate checkout of `be3e86b` (the RTL of the layout), beside which there
is no copy of the locked limits; CI runs `lock` on every change and it
passes.
