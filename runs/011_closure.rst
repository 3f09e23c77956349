Run 011: closure of run 009's misses, and make signoff
========================================================

Run 009 (``make signoff`` at ``133d0c5``) ended SIGNOFF FAIL on the static
drop, the slew of one net and the skew of one port register, and the
project's clock-tree check failed its own targets. This record gives the
cause and the fix of each, found on run 009's databases, and then the
``make signoff`` from a clean clone that carries every fix (run 011). The
clock-tree attempts have a record of their own (run 010).

Static drop
-----------

Run 009's drop was 3.33% (VDD) and 3.54% (VSS), both at the weight SRAM,
against 3%. The SRAM lies at y = 23.8 to 45.4 um in a 93.42 um die whose
M9 straps are fed at both ends, so most of its current should go south.
The current file of the command's VSS analysis (``ir/VSS.current.csv``)
showed the opposite. Summed over each M9 strap over the SRAM's column, in
mA at several heights::

    y (um)       3     20     26     35     46     80     91
    245.79    0.55   0.39   0.27   0.73   1.75   2.26   3.28
    252.19    0.37   0.20   0.06   0.82   2.37   2.31   5.09
    258.59    0.46   0.32   0.19   0.76   2.09   2.36   4.51

The current parts at y = 26 um, under the SRAM, so the SRAM drew almost
all of it north over 57 um of M9. A query of the same file for the M9
segments along each strap's centre line found a gap at every crossing of
an M8 strap: no M9 segment links y = 14.8 and 16.4 um on any strap over
the column, beside the VSS M8 strap at y = 15.255 um, and the straps
between the SRAM columns have such a gap at each of their four M8
crossings. The analysis joins the two sides of a crossing only through
the M8-M9 cuts and the 0.08 um M8 strap. Under the weight SRAM that cut
its straps off from their southern sources.

The M8 straps make no connection that the stacks from the rails to M9 do
not make, so ``flow/pdn.tcl`` no longer builds them. To judge that before
the run, the M8 straps and their cuts were taken off a copy of run 009's
``6_final.odb`` (168 shapes) and ``signoff run --only ir`` was run on it::

    Percentage drop  : 1.96 %     (VDD)
    Percentage drop  : 1.97 %     (VSS)

The same strap currents, VSS, in mA::

    y (um)       3     20     26     35     46     80     91
    245.79    1.94   1.54   1.26   0.41   0.37   1.33   2.21
    252.19    2.17   1.93   1.49   0.31   0.74   1.49   3.40
    258.59    2.07   1.80   1.42   0.36   0.59   1.50   2.98

The current now parts at y = 35 to 46 um, and the SRAM feeds both ends.
No metal was added, since the drop is well under the 2.7% aimed at.

Slew of net5905
---------------

``net5905`` is the bias-pair select of the conv array, ``stage_pass[3]``
bit 0 after its register (``u_conv_array.stage_pass[8]``, two buffers
before the net). It drives 56 NAND2 and 56 OA211 inputs of the bias-pair
mux in a spot of 13 x 10 um (x 195.3 to 208.4 um, y 28.6 to 39.2 um).
It is not a strip-wide broadcast. Placement repair left it on one BUFx10.
Extracted, its wire has 8.2 kohm in 287 segments, and at the far pins the
slew reached 0.338 ns (SS), 0.335 ns (TT) and 0.350 ns (FF) against 0.32.
Its twin at 113 loads (``net5780``) reached 0.275 ns at FF. Of run 009's
nets, 26 had more than 64 loads and 387 more than 32.

The flow constraints now set a fanout limit of 64, with this reason. On
run 009's global placement, the resize step then found 26 fanout and 8
slew violations and inserted 62 buffers in 34 nets.

The routed ECO also repairs slew and capacitance on the extracted
parasitics at both corners: it swaps the driver of each net with a miss to
a faster flavour where that lowers the sum of the misses and timing holds.
On run 009's routed database it took ``place5906`` from BUFx10 L to SL,
which cut the worst slew at SS from 337.9 to 327.9 ps. That is not enough
on a wire of 8.2 kohm, so the fanout limit is the fix and the ECO only a
last step. The ECO lists the ten nets with the least slew margin at each
corner in ``5_eco_figures.txt``.

Port skew
---------

``u_egress.skid_count_q[0]`` was clocked 51.1 ps after the mean arrival of
0.381 ns at SS, against 50 ps. The flow brings port registers within 20 ps
of the mean after the leaf split, on placement estimates, and routing
moved this one by 31 ps. The routed ECO now measures every port register
on the extracted parasitics and, for one more than 35 ps from the mean,
swaps the flavour of the clock buffers above it, leaf first, where the
register comes nearer the mean, no other port register leaves 35 ps, and
timing holds. On run 009's routed database::

    [INFO FLW-0962] Port registers routed, before the ECO's clock swaps: 1167, at slow from -22.0 to +51.1 ps of the mean 381.2 ps; 0 early and 1 late by more than 35 ps
    [INFO FLW-0987] nsr_leaf_buf_20: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, port register u_egress.skid_count_q[0]$_SDFFE_PP0P_/CLK from +51.1 to +45.2 ps of the mean
    [INFO FLW-0987] clkbuf_4_8_0_clk_regs: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, port register u_egress.skid_count_q[0]$_SDFFE_PP0P_/CLK from +45.2 to +40.3 ps of the mean
    [INFO FLW-0987] clkbuf_2_2_0_clk_regs: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, port register u_egress.skid_count_q[0]$_SDFFE_PP0P_/CLK from +40.3 to +35.4 ps of the mean
    [INFO FLW-0987] clkbuf_0_clk_regs: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, port register u_egress.skid_count_q[0]$_SDFFE_PP0P_/CLK from +35.4 to +31.5 ps of the mean
    [INFO FLW-0962] Port registers routed, after the ECO's clock swaps: 1167, at slow from -21.9 to +31.5 ps of the mean 381.1 ps; 0 early and 0 late by more than 35 ps

Setup and hold stayed at +14.0 ps (SS) and +3.1 ps (FF). The ECO keeps
the constraints of ``5_route.sdc`` and loads only the clock-arrival
helpers. Reading the flow constraints again in the ECO's session, with
both corners loaded, moved the port budgets to another reference register
and took FF hold at the history inputs from +3.1 ps, as sign-off found
it, to +0.4 ps.

Clock tree
----------

Four structural attempts at the tree were judged at global route on run
009's placement (run 010). The one kept cuts each wide leaf net into parts
that all hang on the original net, so that a register gains at most one
buffer, where run 009 split the halves again behind the first buffers.
At global route it took the project's skew figure from 215.3 to 141.6 ps
and the insertion delay from 575.7 to 501.9 ps, with setup and hold as
before. Both stay far over the specification's 50 ps and 350 ps.

Run 011
-------

``make signoff FLOW_CPUS=0-11 FLOW_THREADS=12 JOBS=12 SIGNOFF_FLAGS=--record``
in a fresh clone of commit ``9e9dc42``, which carries every fix above.

Synthesis gave the frozen netlist (56,351 cells). In global placement the
fanout limit showed at once::

    [INFO RSZ-0035] Found 59 fanout violations.
    [INFO RSZ-0038] Inserted 1925 buffers in 455 nets.

against 1,845 buffers in 454 nets in run 009. After the tree::

    [INFO FLW-0991] Leaf clock nets wider than 30 um: 182 (widest 111.4 um); 259 buffers added.
    [INFO FLW-0962] Port registers after round 3: 1167, at slow from -19.6 to +15.5 ps of the mean 406.7 ps; 0 early and 0 late by more than 20 ps
    [INFO RSZ-0032] Inserted 1891 hold buffers.

Run 009 added 440 leaf buffers and 2,104 hold buffers. After repair the
flow read +5.0 ps of setup at SS and +4.4 ps of hold at FF, and after
global route -3.4 ps at SS (one endpoint) and +4.1 ps at FF, with no
overflow (run 009: +0.2 and +4.9 ps).

Detailed routing ran out of memory. After 1 h 34 min on 12 threads, 60%
into its sixth iteration with 31 markers left, the kernel killed it::

    Completing 60% with 31 violations.
    elapsed time = 00:10:28, memory = 41636.90 (MB).
    Command terminated by signal 9
    Elapsed time: 1:33:45[h:]min:sec. CPU time: user 59018.92 sys 1105.38 (1068%). Peak memory: 48975028KB.

The machine has 47 GB and had no swap. Run 009's detailed route had
peaked at 48.4 GB on 14 threads and finished. A 24 GB swap file was
added, and the stages from the detailed route on were run again in the
same build by the same targets and settings as ``make signoff``::

    make -f flow/backend_flow.mk route-detail route-eco route-final FLOW_WORK=<build> FLOW_CPUS=0-11 FLOW_THREADS=12
    signoff run signoff/londrina_nsr.toml -j 14 -D work=build/release --out build/signoff/release --record
    make -f flow/handoff.mk handoff SIGNOFF_WORK=build/release
    make -f scripts/checks.mk checks CHECKS_RESULTS=<build>/results/asap7/londrina_nsr/base

The detailed router is repeatable at a fixed thread count, and it gave the
same marker counts as the killed run.

The detailed route ended with no marker after 1 h 56 min, its peak at
48.97 GB with 2.6 GB in swap. The routed ECO read -4.3 ps of setup at SS
and -5.8 ps of hold at FF on its extraction and made 77 swaps (two for
setup, the rest for hold)::

    [INFO FLW-0962] Port registers routed, before the ECO's clock swaps: 1167, at slow from -32.6 to +12.9 ps of the mean 379.1 ps; 0 early and 0 late by more than 35 ps
    [INFO FLW-0989] Slew and capacitance misses before the ECO's swaps: 0 pins
    [INFO FLW-0970] slow setup worst slack 2.9 ps after the ECO
    [INFO FLW-0970] fast hold worst slack 2.9 ps after the ECO
    [INFO FLW-0974] Wrote 5_route.odb after 77 flavour swaps.

No port register needed a clock swap and no net a slew swap. The ten nets
with the least slew margin, from ``5_eco_figures.txt`` (ps)::

    corner net                          loads worst pin                     limit   slew  slack
    slow  u_conv_array.capture_odd[57]    13 place6090/A                   320.0  302.8   17.2
    slow  u_conv_array.capture_odd[30]    13 place6054/A                   320.0  299.0   21.0
    slow  _15822_                          4 u_conv_array.g_group[3].window_select_q[0]$_DFF_P_/D  320.0  293.7   26.3
    slow  _04026_                          5 place6939/A                   320.0  276.1   43.9
    slow  u_conv_array.g_lane[3].u_lane.g_layer_one[1].u_result_gate.enable     3 u_conv_array.g_lane[5].u_lane.g_layer_one[1].u_result_gate.u_icg/ENA  320.0  276.1   43.9
    slow  _14191_                          3 place6308/A                   320.0  275.1   44.9
    slow  _36697_                          4 _75489_/C                     320.0  274.6   45.4
    slow  _11184_                          9 u_warp.horizontal_top[7]$_DFF_P_/SI  320.0  273.4   46.6
    slow  u_conv_array.capture_odd[50]    13 place6080/A                   320.0  270.6   49.4
    slow  u_conv_array.g_lane[0].u_lane.g_layer_one[2].u_result_gate.enable     3 u_conv_array.g_lane[2].u_lane.g_layer_one[2].u_result_gate.u_icg/ENA  320.0  270.4   49.6

The sign-off command on that build::

    PASS  slack        36 of 36 items passed, 153 s
    PASS  clocks       10 of 10 items passed, 476 s
    PASS  electrical   13 of 13 items passed, 145 s
    PASS  ir           2 of 2 items passed, 581 s
    PASS  drc          3 of 3 items passed, 641 s
    PASS  lvs          7 of 7 items passed, 268 s
    SIGNOFF PASS londrina_nsr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` renewed ``runs/signoff.csv`` from this run, and from no other.
The project's own checks on the same build::

    check_reset: PASS
    check_scan: PASS, 13501 flip-flops on 8 chains of 1687 to 1688
    check_slvt: PASS SLVT share 10.6% against at most 32%
    check_stall: PASS stall register u_egress.ready_q$_DFF_P_ (of 1) worst setup slack 79.3 ps against at least 0 ps, func mode, SS
    check_clock_tree: FAIL skew 184.5 ps against at most 50 ps
    check_clock_tree: FAIL insertion delay 484.5 ps against at most 350 ps
    check_dropin: PASS

``make checks`` stopped at the clock-tree failure, so the drop-in check was
run by hand on the same build afterwards, and its bad inputs failed as
they must (``make check-dropin-bad``). ``make signoff`` now runs the
checks with ``-k``. ``make handoff`` wrote the 11 views in 4 minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 011
     - Limit
   * - Static drop, VDD / VSS
     - 3.33% / 3.54%
     - 1.99% / 1.97%
     - 3%
   * - Worst slew (SS / FF)
     - 0.338 / 0.350 ns, 46 pins over
     - 0.303 / 0.224 ns, none over
     - 0.32 ns
   * - Port skew at SS
     - 51.1 ps
     - 32.6 ps
     - 50 ps
   * - Clock-pin slew at TT
     - 55.1 ps
     - 48.4 ps
     - 60 ps
   * - Setup at SS / hold at FF
     - +14.0 / +3.1 ps
     - +2.9 / +2.9 ps
     - 0
   * - Clock skew / insertion (own check)
     - 217.6 / 537.4 ps
     - 184.5 / 484.5 ps
     - 50 / 350 ps
   * - Leaf buffers / hold buffers
     - 440 / 2,104
     - 259 / 1,891
     -
   * - Stall register setup slack
     - +29.2 ps
     - +79.3 ps
     - 0
   * - Power on the workload
     - 57.5 mW
     - 57.4 mW
     -
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS
     -

Not checked, or open
--------------------

- The clock tree misses the specification's skew and insertion targets
  after four attempts, and stays in ``signoff/pending``.
- Setup at SS and hold at FF end 2.9 ps from their limits.
- Paths through the SRAMs, the power and the drop rest on the SRAMs'
  typical-only views and are estimates, as the command notes.
- The M8 finding was judged on the drop analysis of the sign-off command
  only. The analysis was not compared with another solver.

Release run
-----------

``signoff run signoff/londrina_nsr.toml -j 10 --release`` on the same
build, once, took 18 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS londrina_nsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The command does not judge the project's own checks, so this verdict
leaves out the clock-tree targets, which stay open.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of the functional
mode, from the sign-off command's reports (``timing/func/SS/setup.rpt``
and ``timing/func/FF/hold.rpt``) of run 012, the rebuild of this layout,
which gave every figure of this run (``runs/012_release_1_0_1.rst``).
``scripts/worst_paths.tcl`` timed each path again on that build with the
project's constraints and split its delay, and it fails when a slack
differs from the report's by more than 0.5 ps. Its output is in
``runs/012_worst_setup_SS.txt`` and ``runs/012_worst_hold_FF.txt``. Depth counts the cells
after the launching register; cell delay includes its clock-to-output
arc. Times in ps.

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
     - 2.9
     - 20
     - 767.6
     - 65.7
     - 471.5
     - 349.8
   * - ``u_resolve.tap_select_q[3]``
     - ``u_resolve.u_kernel_sigmoid.seg_base_q[5]``
     - 4.8
     - 20
     - 764.1
     - 65.8
     - 471.5
     - 348.8
   * - ``u_resolve.tap_select_q[3]``
     - ``u_resolve.u_kernel_sigmoid.seg_base_q[0]``
     - 5.5
     - 21
     - 782.5
     - 52.5
     - 471.5
     - 349.2
   * - ``u_resolve.tap_select_q[3]``
     - ``u_resolve.u_kernel_sigmoid.seg_base_q[4]``
     - 6.1
     - 21
     - 780.9
     - 52.8
     - 471.5
     - 348.8
   * - ``u_resolve.tap_select_q[3]``
     - ``u_resolve.u_kernel_sigmoid.seg_base_q[2]``
     - 7.1
     - 21
     - 781.7
     - 51.8
     - 471.5
     - 349.1

All five are the kernel sigmoid's segment select, 20 to 21 cells deep,
and the clock takes 122 ps of their cycle: the launching register hangs
below ``u_resolve.u_control_gate``, the latest branch of the tree, and the
capturing registers below the sigmoid's select gate, 122 ps earlier.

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
   * - ``u_hist_fill.g_entry[3].entry_q[21]``
     - ``u_warp.u_bank0.u_macro`` (SRAM)
     - 2.9
     - 2
     - 59.7
     - 1.4
     - 204.4
     - 221.9
   * - ``u_resolve.g_lane[5].results_q[30]``
     - ``u_resolve.g_lane[3].results_q[30]``
     - 3.1
     - 0
     - 28.8
     - 0.1
     - 213.0
     - 248.2
   * - ``u_conv_array.g_lane[5].u_lane.result[50]``
     - ``u_resolve.g_lane[5].results_q[50]``
     - 3.1
     - 1
     - 37.4
     - 0.4
     - 217.7
     - 246.8
   * - ``u_hist_fill.g_entry[1].entry_q[29]``
     - ``u_warp.u_bank0.u_macro`` (SRAM)
     - 3.1
     - 2
     - 57.7
     - 1.5
     - 206.5
     - 221.9
   * - ``u_warp.horizontal_fy[3]``
     - ``u_resolve.g_entry[3].color_q[19]``
     - 3.1
     - 0
     - 36.7
     - 0.7
     - 197.3
     - 228.1

Each is a path of at most two cells whose capturing clock arrives 17 to
35 ps after its launching clock. Hold repair and the routed ECO stop once
such a path has its 3 to 5 ps of margin, so the worst hold slack sits at
that margin rather than at a structural limit.
