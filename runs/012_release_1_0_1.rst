Run 012: release 1.0 rebuilt, and the views of release 1.0.1
=============================================================

Run 012 is ``make signoff`` from a clean clone of ``e137d9a``, the record
of release 1.0, with run 011's settings, on a machine of 15 cores and
47 GiB with a 24 GiB swap file::

    make signoff FLOW_CPUS=0-11 FLOW_THREADS=12 JOBS=12

The flow up to the GDS is release 1.0's, and the build is run 011's
layout: the sign-off command's record check, which holds every main
figure to within 2% of ``runs/signoff.csv`` (run 011), passed, and the
figures are equal to the tenth of a picosecond. The release 1.0.1 views
and checks were then run on this build from the working tree.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 155 s
    PASS  ir           2 of 2 items passed, 657 s
    PASS  rtl          7 of 7 items passed, 814 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS londrina_nsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
   * - Setup at SS / TT / FF (ps)
     - +2.9 / +185.1 / +253.1
     - +2.9 / +185.1 / +253.1
   * - Hold at SS / TT / FF (ps)
     - +14.3 / +7.8 / +2.9
     - +14.3 / +7.8 / +2.9
   * - Static drop (VDD)
     - 1.99%
     - 1.99%
   * - Port skew at SS (ps)
     - 32.6
     - 32.6
   * - Clock-pin slew at TT (ps)
     - 48.4
     - 48.4
   * - Power on the workload, of it clock (mW)
     - 57.4, 7.4
     - 57.4, 7.4
   * - Cells placed, utilization
     - 61,378, 55.8%
     - 61,378, 55.8%
   * - Routed ECO
     - 77 swaps, -4.3 to +2.9 ps at SS
     - 77 swaps, -4.3 to +2.9 ps at SS

The project's own checks (``make checks``, as ``make signoff`` runs them):
reset PASS, scan PASS (8 chains of 1,687 to 1,688), SLVT 10.6% PASS, stall
register +79.3 ps PASS, drop-in PASS (the release 1.0 check), and the
clock tree FAIL at 184.5 ps of skew and 484.5 ps of insertion, as in run
011. ``make signoff`` therefore ended non-zero, on that check alone.

Time and memory
---------------

The whole ``make signoff`` took 2 h 45 min 43 s, from 06:24:32 to
09:10:15 by the clock of the machine. Run 011's own logs are not kept, and
its record gives only the detailed route, which was killed once and run
again, so run 012 is the first measured total. The stages, from the
flow's logs and the files' times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 2 min 38 s
   * - Floorplan and placement
     - 9 min 25 s
   * - Clock tree and repair
     - 3 min 6 s
   * - Global route and repair
     - 6 min 50 s
   * - Detailed route (12 threads)
     - 1 h 55 min 36 s
   * - Routed ECO
     - 2 min 7 s
   * - Final report and GDS
     - 3 min 57 s
   * - ``signoff run`` (``-j 12``)
     - 13 min 35 s
   * - Hand-off views
     - about 1 min 30 s
   * - Own checks
     - about 7 min

The detailed router's iterations, from its log:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
     - Memory at its end (GiB)
   * - 0
     - 18,589
     - 19 min 10 s
     - 21.7
   * - 1
     - 2,685
     - 25 min 56 s
     - 22.9
   * - 2
     - 1,968
     - 18 min 41 s
     - 22.3
   * - 3
     - 100
     - 11 min 9 s
     - 22.3
   * - 4
     - 31
     - 3 min 13 s
     - 22.3
   * - 5
     - 31
     - 1 min 41 s
     - 22.3
   * - 6 (stubborn tiles)
     - 7
     - 28 min 50 s
     - 41.2, peak 45.4
   * - 7 on
     - 1, then 0
     - under a minute each
     - 41.3

The router's own peak was 47,631,468 kB (45.4 GiB), and the machine put at
most 5.2 GiB in swap. The memory rises from 25 to 45 GiB inside the
stubborn-tiles iteration, which works on the 31 violations that the first
six iterations leave. The router's report after iteration 5
(``5_route_drc.rpt-5.rpt``) lists them: all 31 lie on M3 between a signal
wire and a VDD or VSS shape (21 metal spacing, 8 shorts, 2 end-of-line
rules), at 23 places spread over the whole strip. The only supply shapes
on M3 are the landing pads of the via stacks from the rails to the M9
straps. Five of the seven nets that carry most of them are branches of
the scan-enable tree (buffers that drive 28 to 53 SE pins each), which
cross the stack columns on M3. Another host of the
same kind took 4 h 14 min in the detailed route of the same build, so the
times vary with the host.

Views of release 1.0.1
----------------------

``make handoff`` from the working tree rewrote the SDC views of this
build (``flow/handoff_sdc.tcl``), in 1 min 34 s::

    handoff_sdc: func reference u_resolve.g_lane[6].results_q[44]$_DFF_P_/CLK, 816 budgets
    handoff_sdc: func   SS: mean arrival 379.1 ps over 13501 registers; the reference arrives at 351.7 ps early and 406.2 ps late
    handoff_sdc: func   FF: mean arrival 218.6 ps over 13501 registers; the reference arrives at 203.5 ps early and 233.6 ps late
    handoff_sdc: func   The reference lies within 0.57 ps of the registers that sign-off counts from at each corner.
    handoff_sdc: shift reference u_feature.feat_rows_written[2]$_SDFFE_PP0P_/CLK, 816 budgets
    handoff_sdc: shift   The reference lies within 0.70 ps of the registers that sign-off counts from at each corner.

The first version named the register that the helper picks with both
corners loaded, whose arrival midway between early and late lies at the
mean. The drop-in check failed it: at SS the input hold slack was 1.41 ps
from the project's constraints, because a budget counts from the
reference's late arrival for its maximum and its early arrival for its
minimum, and that register's early and late arrivals lie 1.4 ps wider
apart than those of the register that sign-off picks at SS. The view now
names the register whose early and late arrivals lie nearest those of
each corner's pick.

The drop-in check on the rewritten views (``make check-dropin``, 8
sessions at a time, 1 min 28 s)::

    check_dropin: SDC func SS: setup_in 25.6 ps, setup_out 313.4 ps, hold_in 53.8 ps, hold_out 70.6 ps; at most 0.410 ps from the project's constraints
    check_dropin: SDC func FF: setup_in 253.7 ps, setup_out 432.5 ps, hold_in 21.1 ps, hold_out 30.6 ps; at most 0.572 ps from the project's constraints
    check_dropin: SDC shift SS: setup_in 5477.3 ps, setup_out 5742.2 ps, hold_in 92.6 ps, hold_out 94.9 ps; at most 0.673 ps from the project's constraints
    check_dropin: SDC shift FF: setup_in 5729.7 ps, setup_out 5850.2 ps, hold_in 41.2 ps, hold_out 40.0 ps; at most 0.698 ps from the project's constraints
    check_dropin: PASS

``make check-dropin-bad`` failed the check on each bad copy as it must:
the pin on the west edge, the FF model without ``out_ready``, the
functional view replaced by the project's constraints (which source
``sdc.tcl`` and, read without the tree built, count from the clock edge:
50.5 ps off at SS), and the shift view without its reference pins
(434.4 ps off at SS).

``make check-stall`` and ``make check-clock-tree`` on this build print only
what they judge::

    check_stall: /var/cache/rebuild10/build/release/results/asap7/londrina_nsr/base/6_final.odb, propagated clock
    check_stall: parasitics extracted (6_final.spef)
    check_stall: u_egress.ready_q$_DFF_P_ capture slack 157.6 ps, launch slack 79.3 ps to u_resolve.rr_addr[4]$_DFFE_PP_/D
    check_stall: PASS stall register u_egress.ready_q$_DFF_P_ (of 1) worst setup slack 79.3 ps against at least 0 ps, func mode, SS
    check_clock_tree: parasitics extracted (6_final.spef)
    check_clock_tree: 13508 sinks, latency 300.0 to 484.5 ps (mean 406.4), SS with the late derate
    check_clock_tree: earliest u_conv_array.u_weights.u_macro/clk, latest u_resolve.lane_sel_q[7]$_SDFFCE_PP0P_/CLK
    check_clock_tree: FAIL skew 184.5 ps against at most 50 ps
    check_clock_tree: FAIL insertion delay 484.5 ps against at most 350 ps

Before, both printed ``wns_ps -29.3`` and ``setup_violations 21`` first,
the summary of the placement estimate that they use only to find the stall
register. That summary now opens their report file, under a line that says
the check does not judge it.

Worst paths
-----------

The worst paths of this build are those of run 011, whose record lists
them (``runs/011_closure.rst``, Worst paths). They come from this run's
sign-off reports.

Not checked
-----------

- The views of release 1.0.1 were made from the working tree on run 012's
  build, not by a ``make signoff`` of the release commit. The flow up to
  the GDS did not change between the two.
- The memory of the stubborn-tiles iteration and the M3 spacing beside
  the via stacks are recorded here, not fixed: the fix belongs to the
  clock structure's release, which routes a new layout.
