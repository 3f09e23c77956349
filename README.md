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

![Routed layout of Londrina-NSR, run 015](doc/images/layout.png)

The routed macro of release 1.1.1 (run 015), 360.18 x 93.42 um, wires on
M2 to M7 with the supply hidden: the four history banks on the west, the
line buffers and the weight SRAM in the middle of the north edge, and the
lanes on both sides of them. `signoff run --release` passed on this
layout. The project's own clock-tree check still misses its targets
(Targets and results).

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | function, arithmetic, schedule, memories, flow control, stall and reset, floorplan |
| `doc/interface.rst` | ports, packets, configuration addresses, reset behaviour, conflicts |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/integration.rst` | placing the macro in the display engine: views, pins, supply, clock, budgets, reset, scan |
| `doc/test_plan.rst` | bench runs and checks, the reset inside a packet, the surviving mutants |
| `doc/release_1.0.rst`, `doc/release_1.0.1.rst`, `doc/release_1.1.rst`, `doc/release_1.1.1.rst` | what each release holds, how its views are built, what stays open |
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
| `flow-report`, `flow-check`, `flow-early`, `flow-check-bad`, `flow-shift` | on the placed database, together: the timing report, the floorplan check `scripts/flow_check.py`, `signoff run --early`, the floorplan check on a bad input, which must fail, and `make check-shift` and `make check-shift-bad` |

Each log is printed whole when its step ends, and a table of verdicts and
times closes the output. The test fails if any step fails or does not run.
`.ci/run` sets `JOBS`, `FLOW_THREADS` and `FLOW_CPUS` from the CPUs that
the job is given, unless they are set already.

On three CPUs a clean clone took 11 min 58 s (commit `4854f20`, while a layout run used the other twelve cores). On two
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
| `make check-shift` | shift-mode constraints: `clk` reaches every flip-flop on its active edge, and every `scan_out` port has a timed setup and hold path; `make check-shift-bad` runs it on constraints that hold `scan_en` at its port |
| `make check-slvt` | SLVT share of the logic cells, at most 32% |
| `make check-stall` | worst setup slack of the `out_ready` register, func mode, SS |
| `make check-clock-tree` | insertion delay and skew of the built tree; refuses a database whose nets share a cell's name, which the SPEF reader misreads |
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
| `make -f flow/backend_flow.mk route-cts route-grt route-detail route-eco route-final route-image` | the back end stage by stage on the last placement: clock tree (the structure of `flow/clock_structure.tcl`, or release 1.0's tree with its wide leaf nets split when `NSR_CLOCK_STRUCTURE=0`) and the port registers brought to the mean arrival, global and detailed route, the routed ECO (threshold-voltage swaps on the data path or on the clock buffers above a launching register for the last setup and hold misses, on extracted parasitics, with no cell moved and no wire changed), final report and GDS, layout pictures |
| `make signoff` | from a clean `build/release`: the flow to GDS with the routed ECO, `signoff run signoff/londrina_nsr.toml` (every check, both modes, SS, TT and FF), the hand-off views and `make checks` on that build; pass `FLOW_CPUS`, `FLOW_THREADS` and `JOBS` for the machine, and `SIGNOFF_FLAGS=--record` after a change that moves the figures; the detailed route runs on `NSR_DRT_THREADS` (8), whose peak was 18.4 GiB in run 015 |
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
from a report, a review finding or a failing test. One has since changed:
the ingress sends the columns that a sample row shorter than 33 beats does
not carry, for the failing `edges` run (commits `6ef9d7c` and `d4f291c`).

## Targets and results

Release 1.1.1 is run 015, built on 15 cores and 47 GiB with no swap space
(`runs/015_release_1_1_1.rst`). It builds the RTL with the short-row repair
from synthesis to GDS with the clock structure of `doc/spec.rst` (Clock)
and the routed ECO, then runs the whole `signoff run` (both modes at SS, TT
and FF), the hand-off views and `make checks`: the steps of `make signoff
FLOW_CPUS=0-11 FLOW_THREADS=12 JOBS=12 SIGNOFF_FLAGS=--record`, from a
clean build folder, with the flow to GDS from commit `6ef9d7c` and the rest
from `d4f291c`, whose RTL synthesizes to the same netlist. A clean `make
signoff` of the same command line from a clean clone of `4854f20`, the
commit that records run 015, repeated it: every database from synthesis to
the final report had the same checksum, and the sign-off's figures and the
own checks' results were the same; it took 1 h 6 min. The sign-off
command gave **SIGNOFF PASS** (28 checks passed, six not applicable), and
`signoff run --release` on the same build also gave SIGNOFF PASS (29
passed, the record check among them). Of the project's own checks only
the clock tree fails, which `signoff/pending` lists. The flow to GDS took
48 min, 16.6 min of it in the detailed route on 8 threads, whose peak was
18.4 GiB, and the sign-off, views and own checks 21 min more. Figures
marked as estimates rest on the SRAMs' typical-only Liberty views. The
table is from the `--release` run of run 015, except where an own check
is named.

| Target | Specification | Measured in run 015 | State |
|---|---|---|---|
| Clock, setup | 1.0 GHz, SS, 5% derates, 30 ps uncertainty | WNS +29.4 ps at SS, +200.3 ps at TT, +271.1 ps at FF (func, extracted); paths through the SRAMs are estimates | met |
| Hold | at SS, TT and FF | +8.0 ps at SS, +4.3 ps at TT, +3.0 ps at FF, in both modes | met |
| Scan shift | 100 MHz, eight chains, setup and hold in both modes | `clk` reaches all 13,502 flip-flops and 7 SRAMs in shift mode, and every `scan_out` path has a timed setup and hold path (`make check-shift`); shift setup +4,723.7 ps at SS, shift hold as in the row above | met |
| Clock-pin slew | at most 60 ps at TT | 32.4 ps | met |
| Port skew | port registers within 50 ps of the mean arrival | 20.2 ps at FF, 18.0 ps at SS (1,161 registers) | met |
| Clock tree | insertion at most 350 ps, skew at most 50 ps (own targets) | skew 55.9 ps, insertion 361.4 ps, extracted (`make check-clock-tree`); release 1.0 gave 184.5 and 484.5 ps | missed |
| Stall register setup slack | reported | +70.3 ps, extracted (`make check-stall`) | recorded |
| Throughput | `row_cycles * LANES / 66` at most 334.56 | 1757.5 x 12 / 66 = 319.5 (bench `workload`) | met |
| Bench against the model | bit-exact | 14 of 14 bench items on the RTL, sample rows of 1, 17, 25 and 32 beats among them; the synthesized and final netlists from three random starts and all ones (gatesim 22 of 22) | met |
| Coverage | 90% lines and branches | 99.8% lines, 98.2% branches | met |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 (survivors argued in `doc/test_plan.rst`) | met |
| RTL against the netlist | proved (`signoff` rtl) | 7 of 7 | met |
| Cells | about 50,000 (`LANES` 12 to 20) | 56,342 after synthesis, 60,008 placed after routing | over, at the lowest `LANES` (12) |
| Outline | 4:1, at least 326 rows; die 33,648 um2 at the freeze | die 360.18 x 93.42 um (33,648 um2), core 355.86 x 89.10 um, 330 rows | met |
| Utilization | 53% at the floorplan | 52.90% at the floorplan, 55.1% after routing | met |
| SLVT share | at most 32% of cells | 10.9% of the logic cells of the final netlist (`make check-slvt`) | met |
| Scan | eight chains within 10%, shifted on the final netlist | 1,687 and 1,688 flip-flops; all eight shift bit-exact on the final netlist (`make check-scan`) | met |
| Routing | M2 to M7, no overflow, no marker | no overflow; 0 markers after 16.6 min on 8 threads | met |
| Power | reported, SRAMs at 3 mW and 2 mW | 56.5 mW on the workload (37.8 mW in the SRAMs, 6.6 mW clock, 1.1 mW leakage), an estimate | recorded |
| Static IR drop | at most 3% per rail | 2.27%, an estimate | met |
| DRC | clean | no marker in the judged rules | met |
| LVS | every pin on its net | 7 of 7 (metal and vias traced, as the kit has no LVS deck) | met |
| Antennas | clean | the kit has no antenna rules | N/A |
| Hand-off views | drop in at release 1.0's outline, pins and pin order; SDC views that stand alone | `make check-dropin`: the LEF and the pin order equal to release 1.0's; both SDC views within 0.73 ps of the project's constraints at SS and FF | met |

`runs/signoff.csv` holds run 015's main figures, written by `signoff run
--record` in that run; the `record` check compares later runs with it.
`doc/images/layout_units.png` shows run 015's cells by unit.

Against release 1.0 (run 011), the clock structure takes a third of the
clock cells out (1,865 against 2,805), saves 0.8 mW of clock power on the
workload, and takes 129 ps off the skew and 123 ps off the insertion delay,
with more setup margin (+29.4 against +2.9 ps). It needs 25% more hold
buffers (2,640 against 2,115), because it splits some unit interfaces by
position (`runs/014_release_1_1.rst`, Hold buffers). It met the skew
target at global route on placement parasitics (40.0 ps, run 013d) and
lost it in routing: 92.2 ps in run 014, 55.9 ps in run 015.

Known weaknesses: hold at FF ends with 3.0 ps to spare after the routed
ECO, and two endpoints stay under the ECO's 3 ps margin at 0.6 ps on its
own estimate, so small changes can need the ECO again. The detailed route
needs about 18 to 24 GiB on 8 threads; its memory rises by about 7 GiB in
its first stubborn-tiles iteration, which works on a few markers left
after the guided iterations. `make checks-bad` ran on run 015's build
(`runs/015_release_1_1_1.rst`).
