Run 014: release 1.1, the clock structure routed and signed off
================================================================

Run 014 is ``make signoff`` from a clean clone of ``9d395cb`` on this
machine, 15 cores and 47 GiB with no swap space::

    make signoff FLOW_CPUS=0-11 FLOW_THREADS=12 JOBS=12 SIGNOFF_FLAGS=--record

The RTL, outline, pins, SRAM placement and supply grid are release 1.0's.
The tree is the clock structure of run 013 (version B with SLVT leaves,
run 013d), now the default (``NSR_CLOCK_STRUCTURE`` is 1), and the
detailed route runs on 8 threads while every other stage keeps 12. The
build is equal to run 013d at the tree and at global route, so the
structure that was judged there is the one that was routed.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 155 s
    PASS  drc          3 of 3 items passed, 578 s
    PASS  rtl          7 of 7 items passed, 700 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS londrina_nsr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/londrina_nsr.toml --release`` then ran once on the
same build (``-j 10``, from the clone of ``9d395cb``) and gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS londrina_nsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks (``make checks``, as ``make signoff`` runs them):

::

    check_reset: PASS
    check_scan: PASS, 13501 flip-flops on 8 chains of 1687 to 1688
    check_slvt: PASS SLVT share 11.3% against at most 32%
    check_stall: PASS stall register u_egress.ready_q$_DFF_P_ (of 1) worst setup slack 121.3 ps against at least 0 ps, func mode, SS
    check_clock_tree: 13508 sinks, latency 292.0 to 384.2 ps (mean 321.0), SS with the late derate
    check_clock_tree: earliest u_warp.pick_p01[7]$_DFF_P_/CLK, latest u_conv_array.g_lane[3].u_lane.result[0]$_DFF_P_/CLK
    check_clock_tree: FAIL skew 92.2 ps against at most 50 ps
    check_clock_tree: FAIL insertion delay 384.2 ps against at most 350 ps
    check_dropin: reference: 409 signal pins equal to release 1.0's LEF in name, direction, use and every port shape
    check_dropin: reference: 271 north pins in the order and at the positions of release 1.0's pin order
    check_dropin: reference: 138 south pins in the order and at the positions of release 1.0's pin order
    check_dropin: SDC func SS: setup_in 80.2 ps, setup_out 344.5 ps, hold_in 33.8 ps, hold_out 92.2 ps; at most 0.175 ps from the project's constraints
    check_dropin: SDC func FF: setup_in 268.1 ps, setup_out 449.4 ps, hold_in 4.6 ps, hold_out 40.6 ps; at most 0.217 ps from the project's constraints
    check_dropin: FAIL SDC shift SS hold_in: the view gives 45.271 ps (in_valid to {u_ingress.count[2]$_SDFF_PP0_/D}), the project's constraints 47.704 ps, -2.433 ps apart
    check_dropin: FAIL SDC shift SS hold_out: the view gives 133.967 ps ({u_ingress.rst_q$_DFF_P_/QN} to in_ready), the project's constraints 131.535 ps, +2.432 ps apart
    check_dropin: SDC shift FF: setup_in 5779.2 ps, setup_out 5838.2 ps, hold_in 14.5 ps, hold_out 61.3 ps; at most 0.911 ps from the project's constraints
    check_dropin: FAIL 2 findings

``make signoff`` therefore ended non-zero, on two own checks. The drop-in
check's outline, pin and pin-order comparisons with release 1.0 passed,
and so did every view except the shift-mode SDC view at SS. That view
counts every budget from one register, and in shift mode the timer clocks
only the 187 registers that no gate drives: the register nearest both
corners' references lies 2.43 ps from the one that sign-off picks at SS
(0.70 ps in release 1.0, whose tree put those registers elsewhere). The
functional view, which integration times against, agrees within 0.22 ps.
The clock-tree figures are discussed below.

Release 1.0 against 1.1
-----------------------

Release 1.0 is run 011, whose figures run 012 repeated exactly. Sign-off
figures are the command's (``report.json``); insertion and skew are
``make check-clock-tree`` on extracted parasitics at SS; clock cells and
hold buffers are counted by ``scripts/clock_power.tcl`` on each
``6_final.odb``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 011)
     - Release 1.1 (run 014)
     - Target
   * - Clock insertion delay, latest sink, SS
     - 484.5 ps (``u_resolve.lane_sel_q[7]``)
     - 384.2 ps (``u_conv_array.g_lane[3].u_lane.result[0]``)
     - at most 350 ps
   * - Clock skew over the sinks, SS
     - 184.5 ps (300.0 to 484.5)
     - 92.2 ps (292.0 to 384.2)
     - at most 50 ps
   * - The same at global route, placement parasitics
     - 185.9 and 505.1 ps (run 012)
     - 40.0 and 352.6 ps (run 013d)
     -
   * - Clock cells (buffers and gates)
     - 2,805
     - 1,867
     -
   * - Hold buffers in the final netlist
     - 2,115 (1,891 after the tree), 77 swaps in the routed ECO
     - 2,981 (2,609 after the tree), 133 swaps in the routed ECO
     - fewer
   * - Clock power on the workload, of the total
     - 7.4 of 57.4 mW
     - 6.8 of 56.8 mW
     - less
   * - Setup at SS, hold at FF, after the routed ECO
     - +2.9 ps, +2.9 ps
     - +5.4 ps, +3.0 ps
     - at least 0
   * - The same at global route
     - -3.4 ps, +4.1 ps
     - +6.2 ps, +5.0 ps
     -
   * - Hold at SS and TT
     - +14.3 ps, +7.8 ps
     - +7.0 ps, +3.8 ps
     - at least 0
   * - Clock-pin slew at TT
     - 48.4 ps
     - 41.1 ps
     - at most 60 ps
   * - Port registers around the mean arrival, SS
     - -32.6 to +12.9 ps
     - -27.0 to +17.8 ps (port skew 27.0 ps)
     - within 50 ps
   * - Cells placed, cell area, utilization
     - 61,378, 10,177 um2, 55.8%
     - 60,351, 9,990 um2, 55.2%
     -
   * - Routed wire length, vias
     - 383,174 um, 637,955
     - 374,121 um, 619,942
     -
   * - Static drop
     - 1.99%
     - 2.32%
     - at most 3%
   * - Detailed route
     - 1 h 55 min 36 s on 12 threads, 45.4 GiB (run 012, with swap)
     - 27 min 8 s on 8 threads, 23.6 GiB, no swap
     -

The structure takes 938 cells (a third) out of the clock network,
recovers 0.6 mW (8%) of clock power on the workload, halves the skew and
takes 100 ps off the insertion delay. It still misses both of the
specification's own targets on the extracted layout, and it does not
recover hold-buffer area: the final netlist has 2,981 hold buffers
against 2,115 (see Hold buffers below).

Clock tree on the extracted layout
----------------------------------

The structure gave 312.6 to 352.6 ps at global route on placement
parasitics and gives 292.0 to 384.2 ps routed and extracted (SS, late
derate, the clock-tree check's own figures on both databases). Each clock
cell's output arrival was compared between run 013d's global route and
this build's final database, by cell name (no cell moved, and the routed
ECO changed the flavour of eight leaves and drivers, none on the paths
below). Extracted minus estimated, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Output arrival, least / median / most
   * - Pin buffer and trunk centre
     - 2
     - -2.6, -6.0
   * - Trunk halves
     - 2
     - -11.1 / -8.1 / -5.1
   * - Columns
     - 8
     - -16.3 / -9.6 / +2.2
   * - Taps
     - 75
     - -23.4 / -7.6 / +14.8
   * - Gates
     - 279
     - -25.5 / -7.1 / +16.3
   * - Drivers
     - 337
     - -29.0 / -7.0 / +34.0
   * - Leaves
     - 1,162
     - -30.3 / -6.6 / +45.6
   * - Sinks
     - 13,508
     - -30.3 / -6.8 / +50.8

Two effects spread the arrivals:

- The late tail comes from about 20 lower-level nets (12 drivers, 3
  leaves, a tap and column 1) whose loads lie on both sides of an SRAM.
  The SRAMs block M1 to M4, so the router goes around them, while the
  estimate takes a straight wire across: these nets are 1.5 to 2.5 times
  as long as estimated. They lie above 108 of the 166 sinks later than
  352.6 ps. On the latest sink, ``u_conv_array.g_lane[3].u_lane.result[0]``
  (333.4 ps estimated, 384.2 ps extracted), ``nsr_clock_tap_43`` runs
  64 um against 26 um under the weight SRAM, the driver
  ``nsr_clock_driver_240``, a ``BUFx2``, runs 87 um against 53 um and
  takes 72.9 ps against 55.2 ps at 20.0 fF against 12.7 fF, and its
  leaf's input slew rises from 88 to 135 ps. Without the sinks behind
  these nets the latencies would span 292.0 to 354.4 ps.
- The early side comes from less capacitance than the estimate's
  0.172 fF/um on the sparse upper wires: 0.098 to 0.167 fF/um on the
  columns (median 0.124), about 0.8 of the estimate on the taps and gates,
  and the trunk's runs on M6. Columns 0 to 3, 6 and 7 arrive 7 to 16 ps
  early, columns 4 and 5 (the east lanes) 2 ps late.

The fixes that follow are to split tap, driver and leaf groups at the
SRAMs' edges, to size the lower levels again on global-route parasitics
(``estimate_parasitics -global_routing``) so that the detours are seen,
and to estimate the upper levels' wires with the values extracted here.
None was tried in this release. The comparison was made with one-off
scripts that the project does not keep.

Time and memory
---------------

The whole ``make signoff`` took 1 h 26 min 40 s, from 14:05:52 to 15:32:32
by the machine's clock. The sign-off run of run 014b shared the machine
for the first 8 minutes (synthesis and the floorplan). The stages, from
the flow's logs and the files' times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 012 (release 1.0)
     - Run 014
   * - Synthesis
     - 2 min 38 s
     - 2 min 45 s
   * - Floorplan and placement
     - 9 min 25 s
     - 10 min 12 s
   * - Clock tree and repair
     - 3 min 6 s
     - 10 min 22 s
   * - Global route and repair
     - 6 min 50 s
     - 6 min 59 s
   * - Detailed route
     - 1 h 55 min 36 s (12 threads)
     - 27 min 8 s (8 threads)
   * - Routed ECO
     - 2 min 7 s
     - 1 min 51 s
   * - Final report and GDS
     - 3 min 57 s
     - 3 min 13 s
   * - ``signoff run`` (``-j 12``)
     - 13 min 35 s
     - 12 min 40 s
   * - Hand-off views and own checks
     - about 8 min 30 s
     - about 10 min 50 s

The tree step took 7 min 34 s in run 014a and 10 min 22 s here, on the
same inputs; where the time goes inside it was not measured.

The router's iterations, from its log:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
     - Memory at its end (GiB)
   * - 0
     - 15,815
     - 6 min 28 s
     - 10.7
   * - 1
     - 1,993
     - 6 min 59 s
     - 11.0
   * - 2
     - 1,526
     - 2 min 54 s
     - 10.8
   * - 3
     - 80
     - 1 min 16 s
     - 10.8
   * - 4, 5
     - 24, 24
     - 14 s
     - 10.8
   * - 6 (stubborn tiles)
     - 1
     - 3 min 26 s
     - 22.6, peak 23.6
   * - 7 to 19
     - 1, then 2, then 0
     - under 15 s each
     - 22.5

The router's peak, by the flow's ``time``, was 24,727,044 kB (23.6 GiB), and the machine as a whole never used more than 24.8 GB in the run (``free``, sampled every 30 s). The
machine had no swap space during the run (``swapon --show`` empty).
Run 012 took 1 h 55 min 36 s in the detailed route of release 1.0 on 12
threads and peaked at 45.4 GiB. Its iterations used about five times the
processor time for the same work, so part of that difference lies in
the host and in other runs that shared the machine with it, not only in
the layout or the thread count.

Where the first iteration's markers lie
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The router's first iteration was run once alone on run 013d's global
route, which is this build's (``detailed_route -droute_end_iter 0`` on 3
threads), to keep its report. ``scripts/drc_markers.py`` counts its
15,815 markers, against 18,589 after release 1.0's first iteration in
run 012:

.. list-table::
   :header-rows: 1

   * - Rule
     - M1
     - M2
     - M3
     - M4 to M7
     - Vias
   * - End-of-line keep-out and spacing
     - 0
     - 3,976
     - 269
     - 451
     - 0
   * - Metal spacing
     - 178
     - 248
     - 353
     - 285
     - 0
   * - Short
     - 0
     - 959
     - 1,019
     - 248
     - 38
   * - Recheck
     - 30
     - 4,139
     - 2,734
     - 606
     - 0
   * - Cut spacing
     - 0
     - 0
     - 0
     - 0
     - 282

Of them, 86% lie on M2 and M3, where the cells' pins are reached, and
half name a single net. They spread over the logic rather than gathering
in one place: 550 to 1,650 in each 20 um strip from x = 120 to 360 um
(most over 1,000, fewest beside the line buffers and the weight SRAM),
34 to 680 in the history-bank column, and only 356 (2.3%) within 3 um of
an SRAM. The strips were not compared with their cell counts. No local
cause was found in placement or global route, and nothing was changed
there. The next three iterations take them to 80.

What takes the memory
^^^^^^^^^^^^^^^^^^^^^

The router holds about 11 GiB through its first six iterations. The
first iteration alone held 10.5 GiB on 3 threads and 10.6 to 10.7 GiB on 8, so
the thread count matters little there. After the fifth iteration 24
markers are left, 23 of them on M3 between a signal wire and a VDD or VSS
via stack, like the 31 of run 012. The router then turns to its
stubborn-tiles iterations, and its memory doubles within the first of
them: from 10.8 to 22.6 GiB here (23.6 GiB at the peak), and from 22.3 to
45.4 GiB on 12 threads in run 012. It does not give that memory back
until it ends. Why those iterations take so much memory was not traced
into the router. Eight threads keep the
peak near 24 GiB, half the machine. Other thread counts were not tried.

Hold buffers
------------

``scripts/hold_trace.tcl`` takes the hold buffers out of each tree
database in memory, times the paths again at FF on placement parasitics,
and finds where the launch and capture clock paths part. On run 013d's
database, which is this build's, 3,290 endpoints lie under the 5 ps
repair margin, against 2,759 on run 012's (``runs/hold_trace/``). The
total that they miss by is smaller (51.1 ns against 55.0 ns), and the
worst is about -53 ps against -100 ps, but the repair spends at least one
buffer on each endpoint:

.. list-table::
   :header-rows: 1

   * - Endpoints under 5 ps at FF
     - Release 1.0
     - Release 1.1
   * - Register data inputs
     - 1,357
     - 1,516
   * - Scan inputs
     - 1,369
     - 1,447
   * - SRAM inputs
     - 33
     - 327

The new misses lie on a few unit interfaces that the structure splits by
position high up in the tree: ``u_resolve`` into ``u_egress`` across the
strip's centre (179 paths, parting at the centre trunk buffer at 37.7
ps), and the conv array's lanes into ``u_resolve`` across columns (200
paths). Release 1.0's tree shared 125 to 150 ps of clock path between the
same registers, against 38 to 100 ps here, so the launch and capture
clocks differ more at FF and less of the derate comes back as
reconvergence credit. The SRAM inputs are the history fill into the warp
banks, whose clock pins are no longer 80 to 100 ps early. Data delays did
not change. Drawing the column and tap boundaries along these interfaces
was not tried.

Routed ECO
----------

The routed ECO found setup at SS at +5.4 ps and hold at FF at -10.7 ps
on the extracted layout (+6.2 and +5.0 ps at global route), and made
133 flavour swaps: flip-flops and hold buffers to R for hold, and, new in
this release, eight clock buffers above launching registers toward a
slower flavour::

    [INFO FLW-1012] nsr_clock_driver_122: BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_R above u_egress.out_data[121]$_DFF_P_/QN, hold slack at u_conv_array.g_lane[0].u_lane.g_channel[1].product_q[12]$_DFF_P_/SI 0.2 to 4.1 ps
    [INFO FLW-0970] slow setup worst slack 5.4 ps after the ECO
    [INFO FLW-0970] fast hold worst slack 3.0 ps after the ECO
    [INFO FLW-0974] Wrote 5_route.odb after 133 flavour swaps.

Sign-off then found exactly these slacks. Hold at FF lost 15.7 ps between
global route and the extracted layout, against 8.4 ps for release 1.0's
tree, which the clock-tree figures below explain in part.

Earlier builds of this release
------------------------------

Two builds with the same command went before run 014 and each found a
fault that no run before the detailed route could show.

Run 014a (``497c669``) routed in 21 min 10 s with no marker, but its
sign-off failed nine checks on two faults of the structure script:

- Every structure buffer drove a net of its own name. The sign-off
  command's Yosys refuses such a netlist (``Cannot add cell
  `\nsr_clock_column_0' because a signal with the same name was already
  created``), so gatesim, equiv, rtl, structure, crossings, power and ir
  could not run. OpenSTA took the SPEF nodes of those nets
  (``nsr_clock_leaf_741:35``) for pins of the cells (STA-1652 in the
  routed ECO and the final report), and the parasitics check found 1,587
  clock nets with no or partial parasitics. The nets are now named
  ``<cell>_net``, and the figure checks refuse a database in which a net
  shares a cell's name (``scripts/check_parasitics.tcl``), which they did
  on run 014a's.
- The 1,588 structure buffers had no supply connection (grid: 3,176
  supply pins on no net), because ``global_connect`` leaves a cell that
  is marked against repair alone and the flow called it after the mark.
  The tree step now ties them first and estimates the parasitics again,
  since repair refused the old ones after that netlist change (EST-0104
  stopped the next attempt in the tree step). The mark stops on a buffer
  without a supply net.

Run 014b (``8a5de98``) passed 27 checks and failed slack on one endpoint:
hold at FF, -1.95 ps, on the scan link from ``u_egress.out_data[121]``
into ``u_conv_array.g_lane[0].u_lane.g_channel[1].product_q[12]``, in
both modes. The link has no cell, its launching register was already in
R, and the two clock paths part at the centre trunk buffer (175.2 ps
launch, 215.8 ps capture). The routed ECO now also delays the launching
register's clock, leaf first, by a slower flavour where the data path has
none left, and keeps the swap only if the endpoint improves and the worst
setup and hold stay within their targets. On a copy of run 014b's routed
database it took the link from -2.0 to +4.1 ps with two swaps and hold
at FF to +3.0 ps.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of the functional
mode, from this run's sign-off reports, split by
``scripts/worst_paths.tcl`` (``runs/014_worst_setup_SS.txt`` and
``runs/014_worst_hold_FF.txt``, every slack within 0.5 ps of the report).
Times in ps.

.. list-table:: Setup, SS
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Depth
     - Cell
     - Wire
     - Launch clock
     - Capture clock
   * - ``u_resolve.tap_select_q[3]``
     - ``u_resolve.u_kernel_sigmoid.seg_base_q[6]``
     - 5.4
     - 20
     - 773.4
     - 63.5
     - 374.9
     - 261.9
   * - ``u_resolve.tap_select_q[3]``
     - ``u_resolve.u_kernel_sigmoid.seg_m_q[1]``
     - 7.6
     - 20
     - 770.5
     - 64.3
     - 374.9
     - 262.4
   * - ``u_resolve.tap_select_q[3]``
     - ``u_resolve.u_kernel_sigmoid.seg_base_q[5]``
     - 7.6
     - 20
     - 768.9
     - 65.2
     - 374.9
     - 261.6
   * - ``u_resolve.tap_select_q[3]``
     - ``u_resolve.u_kernel_sigmoid.seg_base_q[3]``
     - 8.5
     - 20
     - 767.7
     - 65.3
     - 374.9
     - 261.6
   * - ``u_resolve.tap_select_q[3]``
     - ``u_resolve.u_kernel_sigmoid.seg_n_q[1]``
     - 8.5
     - 20
     - 768.9
     - 65.0
     - 374.9
     - 262.4

.. list-table:: Hold, FF
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Depth
     - Cell
     - Wire
     - Launch clock
     - Capture clock
   * - ``u_conv_array.g_lane[0].u_lane.result[50]``
     - ``u_resolve.pixel_q[50]``
     - 3.0
     - 2
     - 54.9
     - 0.4
     - 178.4
     - 227.3
   * - ``u_sequencer.seg_x[2]``
     - ``u_conv_array.load_x[2]``
     - 3.0
     - 3
     - 77.8
     - 1.0
     - 167.7
     - 235.7
   * - ``u_conv_array.g_pair[3].g_word[1].g_odd.odd_q[10]``
     - ``u_conv_array.g_pair[2].g_word[2].even_q[48]``
     - 3.0
     - 0
     - 30.9
     - 0.2
     - 187.2
     - 216.3
   * - ``u_resolve.g_lane[4].results_q[41]``
     - ``u_conv_array.g_lane[7].u_lane.result[41]``
     - 3.1
     - 0
     - 28.9
     - 0.2
     - 175.7
     - 206.5
   * - ``u_conv_array.g_lane[7].u_lane.result[19]``
     - ``u_resolve.g_lane[7].results_q[19]``
     - 3.1
     - 1
     - 38.6
     - 0.1
     - 171.8
     - 207.9

The setup paths are release 1.0's, the kernel sigmoid's segment select,
now with 113 ps of clock skew against them instead of 122 ps. The hold
paths are conv-array results into ``u_resolve`` and direct links inside
the conv array and between it and ``u_resolve``, every one at the ECO's
3 ps margin, with the capture clock 29 to 68 ps after the launch clock.

Pictures
--------

``runs/images/014_clock_release_1_1.png`` shows the clock network of run
014's final database alone over the floorplan, drawn by
``scripts/clock_dump.tcl`` and ``scripts/clock_image.py`` as in run 013.
``doc/images/layout.png`` is run 014's layout.

Not checked, or open
--------------------

- The clock tree misses both of the specification's own targets on the
  extracted layout (92.2 ps of skew, 384.2 ps of insertion), although it
  met the skew target at global route. The item stays in
  ``signoff/pending`` with these figures and their cause.
- The level-by-level comparison of the clock tree was made with one-off
  scripts that the project does not keep, so it cannot be rebuilt from
  the repository as it stands. Hold, the FF corner and the fall edge were
  not compared.
- The shift-mode SDC view lies 2.43 ps from the project's constraints at
  SS, against the drop-in check's 1 ps. A version of
  ``flow/handoff_sdc.tcl`` that also offered the structure's buffer
  outputs as references found none nearer and was not kept. The item
  stays in ``signoff/pending``.
- Hold buffers rose by 41%, so the release recovers no hold-repair area.
- Hold at FF ends at the ECO's 3 ps margin on five paths, and hold at TT
  at +3.8 ps.
- The first iteration's markers were counted on run 013d's global route
  with 3 threads, not taken from this run's router, whose report keeps
  only the iterations from the fifth on. The counts of the two first
  iterations are equal (15,815).
- The router's memory was measured on 8 threads only.
- The trunk-half boundary at the strip's centre and the column boundaries
  were not moved to unit interfaces, which the hold trace points to.
- ``make check-dropin-bad`` was not run on this build's views, whose
  shift-mode miss would add a failure to every bad copy. On run 012's
  views it failed the check on all five bad inputs as it must, the new
  one (``in_ready`` moved from M5 to M7) on the comparison with release
  1.0's LEF alone.
