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

![Routed layout of Londrina-NSR, run 011](doc/images/layout.png)

The routed macro of run 011, 360.18 x 93.42 um, wires on M2 to M7 with the
supply hidden: the four history banks on the west, the line buffers and
the weight SRAM in the middle of the north edge, and the lanes on both
sides of them.
`signoff run` passed on this layout (run 011). The project's own
clock-tree check still misses its targets, so the release is not signed
off as a whole (Targets and results).

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | function, arithmetic, schedule, memories, flow control, stall and reset, floorplan |
| `doc/interface.rst` | ports, packets, configuration addresses, reset behaviour, conflicts |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/integration.rst` | placing the macro in the display engine: views, pins, supply, clock, budgets, reset, scan |
| `doc/test_plan.rst` | bench runs and checks, the reset inside a packet, the surviving mutants |
| `doc/release_1.0.rst`, `doc/release_1.0.1.rst` | what each release holds, how its views are built, what stays open |
| `runs/` | run table (`runs/runs.csv`) and a record of each run that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs these steps side by side, each into its own log under `build/test`:

| Step | Runs |
|---|---|
| `model` | the model's unit tests (pytest) |
| `function` | `signoff run` with the checks lock, design, bench, coverage and mutants on the RTL |
| `reset` | the four-state reset check in Icarus |
| `flow-synth`, `flow-place` | the flow through global placement at 1.0 GHz |
| `flow-report`, `flow-check`, `flow-early`, `flow-check-bad` | on the placed database, together: the timing report, the floorplan check `scripts/flow_check.py`, `signoff run --early`, and the floorplan check on a bad input, which must fail |

Each log is printed whole when its step ends, and a table of verdicts and
times closes the output. The test fails if any step fails or does not run.
`.ci/run` sets `JOBS`, `FLOW_THREADS` and `FLOW_CPUS` from the CPUs that
the job is given, unless they are set already.

On three CPUs a clean clone took 16 min 57 s (commit `105feaa`). On two
CPUs it took 18 min 12 s (commit `92752c4`) and
14 min 59 s (commit `902a33f`), against 19 min 54 s and 22 min 16 s with
the steps one after the other (commit `a25b62f`). On one CPU it took
31 minutes (commit `b961d0d`), and running the steps side by side cannot
shorten that. The longest chain is the flow: synthesis, global placement
and the early sign-off took 10 min 28 s and 11 min 54 s of the two runs
in sequence, and the function checks 8 min 49 s and 9 min 45 s. On two
CPUs the steps share the CPUs, so the gain is small and the times vary
with the load on the machine. With four or more, the test should take
about as long as the flow's chain, but this has not been measured.

The project's own checks cover what `signoff` does not measure, each seen
to fail on a bad input (`make checks-bad`):

| Target | Checks |
|---|---|
| `make check-reset` | four-state reset simulation in Icarus: no port unknown after reset |
| `make check-scan` | shift through all eight chains on the netlist after stitching |
| `make check-slvt` | SLVT share of the logic cells, at most 32% |
| `make check-stall` | worst setup slack of the `out_ready` register, func mode, SS |
| `make check-clock-tree` | insertion delay and skew of the built tree |
| `make check-dropin` | hand-off views against the outline, the interface, the pin order and each other; the LEF's outline and pins and the pin order against release 1.0's; the SDC views read alone and timed against the project's constraints |
| `scripts/flow_check.py` | utilization, halos, pin sides, macro orientation, chains, layers |

The design is one flat level, so there is no hierarchy to time flat.

Other targets:

| Target | Does |
|---|---|
| `make bench` | the bench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench-reset-boundary-bad` | `reset_mid` with its reset moved between two packets, which must fail |
| `make survivor-probe` | every bench run with `tests/survivor_probe_tb.sv`, which prints the internal figures of the surviving mutants' arguments |
| `make -f flow/flow.mk flow-dp` | the flow through detailed placement |
| `make -f flow/flow.mk flow-units` | a synthesis with each unit kept as its own module, and the cells by unit that `doc/spec.rst` (Size) gives |
| `make -f flow/flow.mk flow-outline` | recomputes the outline and pin order from a new synthesis |
| `make -f flow/flow.mk flow-sources` | rewrites the supply sources of `signoff/londrina_nsr.toml` from the floorplan's M9 straps |
| `make -f flow/backend_flow.mk route-cts route-grt route-detail route-eco route-final route-image` | the back end stage by stage on the last placement: clock tree with the wide leaf nets split and the port registers brought to the mean arrival, global and detailed route, the routed ECO (threshold-voltage swaps for the last setup and hold misses, on extracted parasitics, with no cell moved and no wire changed), final report and GDS, layout pictures |
| `make signoff` | from a clean `build/release`: the flow to GDS with the routed ECO, `signoff run signoff/londrina_nsr.toml` (every check, both modes, SS, TT and FF), the hand-off views and `make checks` on that build; pass `FLOW_CPUS`, `FLOW_THREADS` and `JOBS` for the machine, and `SIGNOFF_FLAGS=--record` after a change that moves the figures |
| `make handoff` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlists, SPEF, stand-alone SDC of both modes, pin order) from the routed build in `build/release` into `build/release/handoff` (integration notes, Views) |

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

Run 011 is `make signoff` from a clean clone of commit `9e9dc42`: the
frozen RTL from synthesis to GDS with the routed ECO, the whole `signoff
run` (both modes at SS, TT and FF), the hand-off views and `make checks`.
Its detailed route ran out of memory once and was run again in the same
build with a swap file (`runs/011_closure.rst`). The sign-off command
gave **SIGNOFF PASS** (28 checks passed, six not applicable). The
project's own clock-tree check still misses its skew and insertion
targets, so `make checks` fails on that check alone and the design is
not released as signed off (`doc/release_1.0.rst`), although `signoff
run --release` on the same build also gave SIGNOFF PASS. `make checks` in
run 011 stopped at that failure before the drop-in check, which was then
run on the same build and passed; `make signoff` now runs the checks
with `-k`, so one failure no longer hides the others. Figures marked as
estimates rest on the SRAMs' typical-only Liberty views.

Run 012 repeated `make signoff` from a clean clone of the release 1.0
record (`e137d9a`) with the same settings and gave every figure below
again (`runs/012_release_1_0_1.rst`). It took 2 h 46 min on 15 cores and
47 GiB with a swap file, 1 h 56 min of it in the detailed route, whose
peak was 45.4 GiB. The time varies with the host: the detailed route of
the same build has taken over four hours on another host of the same
kind. Release 1.0.1 (`doc/release_1.0.1.rst`) ships this layout with SDC
views that stand alone.

| Target | Specification | Measured in run 011 | State |
|---|---|---|---|
| Clock, setup | 1.0 GHz, SS, 5% derates, 30 ps uncertainty | WNS +2.9 ps at SS, +185.1 ps at TT, +253.1 ps at FF (func, extracted); paths through the SRAMs are estimates | met |
| Hold | at SS, TT and FF | +14.3 ps at SS, +7.8 ps at TT, +2.9 ps at FF (func and shift) | met |
| Clock-pin slew | at most 60 ps at TT | 48.4 ps | met |
| Port skew | port registers within 50 ps of the mean arrival | 32.6 ps at SS, 24.6 ps at TT, 20.4 ps at FF (1,161 registers) | met |
| Slew and capacitance | the libraries' limits | worst slew 0.303 ns against 0.32 at SS, worst load 13.9 fF against 23.0 | met |
| Clock tree | insertion at most 350 ps, skew at most 50 ps (own targets) | skew 184.5 ps, insertion 484.5 ps, extracted (`make check-clock-tree`); 217.6 and 537.4 ps in run 009 | missed |
| Stall register setup slack | reported | +79.3 ps, extracted (`make check-stall`) | recorded |
| Throughput | `row_cycles * LANES / 66` at most 334.56 | 1757.5 x 12 / 66 = 319.5 (bench `workload`) | met |
| Bench against the model | bit-exact | 14 of 14 bench items on the RTL; the synthesized and final netlists from three random starts and all ones (gatesim 22 of 22) | met |
| Coverage | 90% lines and branches | 99.8% lines, 98.2% branches | met |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 (survivors 9, 14, 102, 103, 107 and 111, argued in `doc/test_plan.rst`) | met |
| RTL against the netlist | proved (`signoff` rtl) | 7 of 7; 13,598 of 13,622 registers' next states proved, no difference in 64 random runs | met |
| Cells | about 50,000 (`LANES` 12 to 20) | 56,351 after synthesis, 61,378 placed after routing | over, at the lowest `LANES` (12) |
| Outline | 4:1, at least 326 rows; die 33,648 um2 at the freeze | die 360.18 x 93.42 um (33,648 um2), core 355.86 x 89.10 um, 330 rows | met |
| Utilization | 53% at the floorplan | 52.90% at the floorplan, 55.8% after routing | met |
| SLVT share | at most 32% of cells | 10.6% of the logic cells of the final netlist (`make check-slvt`) | met |
| Scan | eight chains within 10%, shifted on the final netlist | 1,687 and 1,688 flip-flops; all eight shift bit-exact on the final netlist (`make check-scan`) | met |
| Routing | M2 to M7, no overflow, no marker | no overflow; 0 markers after 1 h 56 min on 12 threads | met |
| Power | reported, SRAMs at 3 mW and 2 mW | 57.4 mW on the workload (37.8 mW in the SRAMs, 7.4 mW clock, 1.0 mW leakage), an estimate | recorded |
| Static IR drop | at most 3% per rail | VDD 1.99%, VSS 1.97% (3.33% and 3.54% in run 009), an estimate | met |
| DRC | clean | no marker in the judged rules (74 of 370 windows) | met |
| LVS | every pin on its net | 7 of 7 (metal and vias traced, as the kit has no LVS deck) | met |
| Antennas | clean | the kit has no antenna rules | N/A |
| Hand-off views | drop in at the outline and pins; SDC views that stand alone | `make check-dropin` passes on run 012's views, with the SDC views' port slacks within 0.7 ps of the project's constraints in both modes at SS and FF; `make check-dropin-bad` fails on its four bad inputs, as it must | met |

`runs/signoff.csv` holds run 011's main figures, written by `signoff run
--record` in that run; the `record` check compares later runs with it.
`doc/images/layout_units.png` shows run 011's cells by unit.

Closed since run 009: the static drop (the grid has no M8 straps, whose
crossings cut the M9 straps in the drop analysis), the slew of the
conv array's bias-pair select (a fanout limit of 64), and the port skew
(the routed ECO brings port registers within 35 ps of the mean). Open:
the clock tree's own targets, after four structural attempts (run 010),
with its figure and cause in `signoff/pending`. A clock structure planned
from the floorplan (`doc/spec.rst`, Clock; `flow/clock_structure.tcl`)
gave 40.0 ps of skew and 352.6 ps of insertion at global route on the
same placement, against 185.9 and 505.1 ps for the tree above by the same
check, with 12.3 to 12.9 mW in the clock group against 16.4 mW and 40%
more hold buffers (`runs/013_clock_structure.rst`). It is not yet routed, so `make signoff`
still builds the tree above.

Known weaknesses: setup at SS ends with 2.9 ps to spare after the routed
ECO, and hold at FF with 2.9 ps, so small changes can need the ECO again.
The detailed route needs about 45 GiB at 12 threads, 20 GiB of it in its
stubborn-tiles iteration, which works on 31 markers between signal wires
and the supply's via stacks on M3 (run 012). The argument for
mutant 111 rests on a measured cycle gap, not a proof.
