Run 015: release 1.1.1, short sample rows and the shift-mode constraints
=========================================================================

Run 015 builds release 1.1.1 on this machine, 15 cores and 47 GiB with no
swap space, in a clean clone with an empty build folder. It ran the steps
of ``make signoff FLOW_CPUS=0-11 FLOW_THREADS=12 JOBS=12
SIGNOFF_FLAGS=--record`` in two parts::

    # clone of 6ef9d7c
    make route-build FLOW_WORK=$PWD/build/release FLOW_CPUS=0-11 FLOW_THREADS=12 JOBS=12
    # the same clone, moved on to d4f291c
    signoff run signoff/londrina_nsr.toml -j 12 -D work=build/release --out build/signoff/release --record
    make -f flow/handoff.mk handoff SIGNOFF_WORK=build/release FLOW_CPUS=0-11 FLOW_THREADS=12
    make -k -f scripts/checks.mk checks CHECKS_RESULTS=$PWD/build/release/results/asap7/londrina_nsr/base \
        CHECKS_OUT=$PWD/build/release/checks

The flow to GDS started from ``6ef9d7c``, the first commit with the short
row repair, while the shift-mode constraints were written. Between
``6ef9d7c`` and ``d4f291c`` the flow's scripts and its constraints
(``constraints/londrina_nsr_flow.sdc``, which sources the functional
constraints) did not change, and the only RTL change is a cast in
``rtl/nsr_ingress.sv`` that Icarus needs. Synthesis of ``d4f291c`` in a
folder of its own gave a ``1_2_yosys.v`` and a canonical RTLIL equal,
line for line, to those of the run once the source-location attributes
are left out, so the layout is the one that ``d4f291c`` builds.

What the run repairs
--------------------

**Short sample rows.** The ingress returned to the header after the last
payload beat of a sample row shorter than 33 beats, so the columns that
the row does not carry never reached feature assembly, which counts a row
only when it retires its last column; the tile never closed. The
``edges`` run gained a tile of four rows with rows of 25, 1 and 32 beats,
the last closing the tile, then a configuration packet and a tile of two
rows with a row of 17 beats, from the reference model, which now follows
the length field (``model/gen_cases.py``, ``model/nsr_model.py``). Built
with Verilator from the same bench:

::

    RTL of 8727097: BENCH FAIL watchdog: no transfer on any stream for 30000 cycles, output beat 640 of phase 0 (cycle 54037)
    RTL of 6ef9d7c: BENCH PASS  (and the other ten runs pass)

The sign-off's bench check passes 14 of 14 items on ``d4f291c``, and its
gate-level simulations of the synthesized and final netlists pass 22 of
22.

**Shift-mode constraints.** ``constraints/londrina_nsr_shift.sdc`` held
``scan_en`` at 1 at its port, which also holds the SE pin of every clock
gate. A gate whose SE is held at 1 passes the falling edge and not the
rising one in the timer, so only the ungated registers had a clock and no
``scan_out`` path was timed. The constraints now hold the SE pin of every
edge-triggered register and the ``scan_en`` input of every scan-out gate.
``make check-shift`` on run 015's ``6_final.odb``:

::

    check_shift: PASS clk reaches 13509 of 13509 registers (flip-flops and SRAMs)
    check_shift: scan_out[4] max slack 5835.5 ps from u_conv_array.g_lane[10].u_lane.g_channel[1].product_q[8]$_DFF_P_/QN; min slack 110.0 ps from ...
    check_shift: PASS

These lines come from the committed script, run again on the same
database after its messages were reworded (registers, not flip-flops,
since the count includes the seven SRAMs) and its Liberty reading was
shared with the other scripts; the run inside ``make checks`` gave the
same counts and slacks. ``make check-shift-bad`` runs the same check on
``tests/cases/shift_case_on_port.sdc``, the former constraints:

::

    check_shift: FAIL clk reaches 188 of 13509 registers (flip-flops and SRAMs); 13321 have no clock, among them u_conv_array.capture_even[0]$_DFF_P_, ...
    check_shift: scan_out[0] FAIL no timed max path; FAIL no timed min path
    (the same for scan_out[1] to scan_out[7])
    check-shift-bad: the check failed on scan_en held at its port, as it must

The 188 are the ungated flip-flops. The sign-off's timed endpoints rose
from 56,358 in run 014 to 56,641. Before the layout, ``signoff run
--early`` on the placed database of this run passed the constraint groups
(sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3) with the new
constraints.

Sign-off
--------

::

    PASS  bench        14 of 14 items passed, 55 s
    PASS  slack        36 of 36 items passed, 105 s
    PASS  clocks       10 of 10 items passed, 308 s
    PASS  drc          3 of 3 items passed, 461 s
    PASS  mutants      2 of 2 items passed, 495 s
    PASS  rtl          7 of 7 items passed, 593 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS londrina_nsr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/londrina_nsr.toml --release -j 10 -D
work=build/release`` then ran once on the same build:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS londrina_nsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst slacks of the sign-off (``report.json``), in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +29.4
     - +8.0
   * - func TT
     - +200.3
     - +4.3
   * - func FF
     - +271.1
     - +3.0
   * - shift SS
     - +4,723.7 (``scan_en`` to a clock gate's SE)
     - +8.0
   * - shift TT
     - +5,103.2
     - +4.3
   * - shift FF
     - +5,285.8
     - +3.0

The worst hold paths are the same in both modes: at SS a scan link into
``u_conv_array.g_bias2[8].bias_q[6]`` (SI), at FF ``u_linebuf.feat_q[43]``
into the line buffer's write data. Port skew is 18.0 ps at SS, 15.5 ps at
TT and 20.2 ps at FF over 1,161 port registers in func (1,167 in shift),
clock-pin slew 32.4 ps at TT, drop 2.05% on VDD and 2.27% on VSS, power
56.5 mW on the workload (6.6 mW clock, 37.8 mW SRAMs, 1.1 mW leakage).

The mutants check draws from the RTL, so the new ingress changed the draw:
28 of 30 and 17 of 20 control mutants caught, one control mutant proved
equivalent and one set aside. Survivors 9, 14, 102 and 103 are the same
mutations as before; 108 is the ``tap_row_q`` mutation that was 107. The
new mutant 107, on the fill path's column count, is caught by ``edges``.
The same draw came out of ``make function`` in CI. ``make
survivor-probe`` gave the same figures as before in all eleven runs.

Own checks
----------

::

    check_reset: PASS
    check_scan: PASS, 13502 flip-flops on 8 chains of 1687 to 1688
    check_shift: PASS
    check_slvt: PASS SLVT share 10.9% against at most 32%
    check_stall: PASS stall register u_egress.ready_q$_DFF_P_ (of 1) worst setup slack 70.3 ps against at least 0 ps, func mode, SS
    check_clock_tree: 13509 sinks, latency 305.5 to 361.4 ps (mean 331.3), SS with the late derate
    check_clock_tree: earliest u_resolve.hn_b_q[4]$_DFF_P_/CLK, latest u_resolve.hn_valid_q$_SDFFE_PP0P_/CLK
    check_clock_tree: FAIL skew 55.9 ps against at most 50 ps
    check_clock_tree: FAIL insertion delay 361.4 ps against at most 350 ps
    check_dropin: SDC func SS: setup_in 80.6 ps, setup_out 309.0 ps, hold_in 40.3 ps, hold_out 81.3 ps; at most 0.383 ps from the project's constraints
    check_dropin: SDC func FF: setup_in 270.4 ps, setup_out 435.4 ps, hold_in 13.1 ps, hold_out 37.4 ps; at most 0.725 ps from the project's constraints
    check_dropin: SDC shift SS: setup_in 4723.3 ps, setup_out 5709.0 ps, hold_in 40.3 ps, hold_out 81.3 ps; at most 0.383 ps from the project's constraints
    check_dropin: SDC shift FF: setup_in 5285.1 ps, setup_out 5835.4 ps, hold_in 13.1 ps, hold_out 37.4 ps; at most 0.725 ps from the project's constraints
    check_dropin: PASS

The checks ended non-zero on the clock tree alone, which
``signoff/pending`` lists. The drop-in check's comparisons of the LEF and
the pin order with release 1.0's passed. Both SDC views name
``u_resolve.g_lane[11].results_q[60]$_DFF_P_/CLK`` as their reference and
count from the mean arrival over all 13,502 flip-flops, 307.0 ps at SS and
194.8 ps at FF with the sign-off's driver. ``make checks-bad`` on this
build: see Bad inputs below.

Against run 014
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014 (release 1.1)
     - Run 015 (release 1.1.1)
   * - Clock skew, insertion delay, SS, extracted
     - 92.2 ps, 384.2 ps
     - 55.9 ps, 361.4 ps
   * - Clock cells, hold buffers (``scripts/clock_power.tcl``)
     - 1,867, 2,981
     - 1,865, 2,640 (2,386 after the tree, 254 at global route)
   * - Routed ECO swaps
     - 133
     - 41
   * - Setup at SS, hold at FF
     - +5.4 ps, +3.0 ps
     - +29.4 ps, +3.0 ps
   * - Synthesized cells, placed cells, wire length
     - 56,351, 60,351, 374,121 um
     - 56,342, 60,008, 369,783 um
   * - Mean arrival from the pin, SS and FF (``make handoff``)
     - 289.5 ps, 188.6 ps
     - 299.0 ps, 191.0 ps
   * - Power, clock power on the workload
     - 56.8 mW, 6.8 mW
     - 56.5 mW, 6.6 mW

The clock structure, its scripts and the flow's settings are those of run
014. The routed tree's skew and insertion came out lower, but run 015's
routed tree was not compared with its global-route estimate level by
level, so the reason is not known. The routed ECO left two hold endpoints
at 0.6 ps on its own estimate at FF (FLW-0985:
``u_conv_array.g_pair[4].g_word[0].even_q[23]`` SI and
``u_ingress.g_entry[2].entry_q[10]`` D), under its 3 ps margin; the
sign-off's worst hold at FF is +3.0 ps.

Time and memory
---------------

The flow to GDS took 48 min 24 s (ORFS's stage times: synthesis 1 min 53 s,
global placement 4 min 22 s, tree 8 min 27 s, global route 4 min 43 s,
detailed route 20 min 23 s, final report 3 min 16 s). The sign-off took
9 min 59 s, the views 4 min 3 s and the own checks 6 min 40 s: 1 h 9 min
in all. The detailed route itself ran 16 min 35 s on 8 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Time
     - Memory, GiB
   * - 0, optimization
     - 15,785
     - 4:48
     - 10.6
   * - 1, optimization
     - 2,197
     - 4:30
     - 10.6
   * - 2, optimization
     - 1,476
     - 2:41
     - 10.5
   * - 3, optimization
     - 72
     - 1:08
     - 10.3
   * - 4 to 6, guides tiles
     - 15, 14, 14
     - 0:06
     - 10.3
   * - 7, stubborn tiles
     - 2
     - 1:41
     - 17.5 (peak 18.3)
   * - 8 to 19
     - 2, then 1, then 0
     - about 1:35
     - 17.4 (peak 18.4)

As in run 014, the memory rises by about 7 GiB in the first stubborn-tiles
iteration, this time on 14 markers. The machine's own use was not sampled.

Bad inputs
----------

``make checks-bad`` on run 015's build, one after the other:

::

    check-reset-bad: the check failed on the unknown out_valid, as it must
    check-scan-bad: the trace and the simulation both failed on the crossed chains, as they must
    check-scan-gate-bad: the simulation failed on the closed clock gate, as it must
    check-shift-bad: the check failed on scan_en held at its port, as it must
    check-slvt-bad: the check failed on the all-SLVT netlist, as it must
    check-stall-bad: the check failed against the 1000 ps floor, as it must
    check-clock-tree-bad: the check failed against limits of 1 ps, as it must
    check-dropin-bad: the check failed on the pin on the west edge, the pin on M7, the missing port, the sourced file and the lost reference, as it must

It took 17 min on up to nine cores and ended with status 0.

CI
--

Clean clones with an empty HOME on 3 CPUs (``taskset -c 12-14``), while
the layout ran on the other cores: ``44f77df`` failed ``make test`` in
12:06 on the reset step alone (Icarus refused the conditional without a
cast); ``d4f291c`` passed in 12:26, the new ``flow-shift`` step in 0:37.

Rebuild in one make signoff
---------------------------

A clean clone of ``4854f20``, the commit that records this run, ran::

    make signoff FLOW_CPUS=0-11 FLOW_THREADS=12 JOBS=12 SIGNOFF_FLAGS=--record

It took 1 h 6 min 24 s (peak resident 18.4 GiB). The ORFS stage summary
gives the same ``.odb`` checksum as run 015 at every stage from
``1_synth`` to ``6_1_fill``; the sign-off gave SIGNOFF PASS with 28 passed,
the same 90 figures in ``report.json`` but the simulation's own time, and
a ``runs/signoff.csv`` equal to the committed one; the own checks printed
the same results, with the clock tree failing at 55.9 and 361.4 ps. So the
layout of run 015 is the one that one ``make signoff`` of the release
commit builds.

Not checked, or open
--------------------

- The clock tree misses its own targets (``signoff/pending``).
- Run 015's tree was not traced level by level.
- Run 015 itself ran from two commits, as described above; the rebuild
  in one ``make signoff`` gave the same layout and figures.
- ``make check-shift`` prints the scan-out slacks on placement parasitics;
  it judges only that they exist. The sign-off times them extracted.
