Run 005: first full pass to GDS and the whole sign-off run
==========================================================

This run took the RTL of commit ``0bd042c`` from synthesis to GDS with the
flow of commits ``232078d`` to ``be3e86b`` in ``build/r005``: synthesis and
placement on 8 threads, the clock tree, routing and the final stage on 14
(``make -f flow/backend_flow.mk route-cts route-grt route-detail
route-final route-image`` with ``FLOW_THREADS=14``; the routed ECO was tried
and stopped, see below), then ``signoff run signoff/londrina_nsr.toml``
with ``-j 15 --record`` from a checkout of ``be3e86b``, whose RTL is that
of ``0bd042c``.

Synthesis and floorplan
-----------------------

57,421 cells, 13,486 flip-flops, 8,425.7 um2 (9,408.8 um2 with scan
flip-flops). ``scripts/flow_outline.py`` gave the committed outline from
this netlist: core 356.94 x 89.37 um, 331 rows, 52.92% at the floorplan
(``reports/.../outline.txt``).

Scan
----

``flow/scan_stitch.tcl`` now walks each slice nearest-first, with a link to
another clock net counted 3 um longer. Run 004 had shown why: of its
links between flip-flops on different clock nets, 5,309 of 9,720 needed
hold buffers after the tree, against 27 of the 3,758 links inside one
clock net. In this run the eight chains have 2,806 links between clock
nets, against 9,676 for the same placement stitched by position alone
(an offline count on run 004's placement put the extra scan wire at 8%)::

    [INFO FLW-0941] Chain 0: 1685 flip-flops from x 21.62 um, 265 links between clock nets
    [INFO FLW-0941] Chain 6: 1686 flip-flops from x 305.32 um, 469 links between clock nets

The early gate-level bench of the signoff command on run 004's netlist
(``gatesim``) failed at cycle 9 with ``scan_out`` toggling while
``scan_en`` was low, which the interface forbids. Each chain now leaves
through an AND with ``scan_en``; the bench then passed on this run's
netlist after the tree (22 of 22 runs). Since the stitching removed the
port buffer that the flow inserted at ``scan_out``, the routed ECO below
puts a buffer back behind each gate.

Clock tree
----------

The first tree of this run, with ``scan_en`` timed at 1 GHz from its port,
left setup repair at -35.5 ps on paths from ``scan_en`` to clock gates'
``SE`` pins, which no sign-off mode times at that period. The flow SDC now
gives paths from ``scan_en`` a multicycle of 10, the shift period, and the
tree was built again. ``flow/port_clocks.tcl`` then brought the flip-flops
on port paths to the mean arrival::

    [INFO FLW-0962] Port registers after the tree: 1166, at slow from -39.5 to +36.8 ps of the mean 398.4 ps; 5 early and 1 late by more than 20 ps
    [INFO FLW-0962] Port registers after round 1: 1166, at slow from -14.8 to +18.2 ps of the mean 398.4 ps; 0 early and 0 late by more than 20 ps
    [INFO FLW-0964] Added 5 clock buffers before port registers and moved 1 clock pins up one buffer.

Hold repair needed 1,952 buffers, against 8,270 in run 004::

    [INFO RSZ-0046] Found 2895 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1952 hold buffers.
    == after repair and detailed placement
    slow setup worst slack 8.5 ps
    slow hold worst slack 14.3 ps
    fast setup worst slack 258.8 ps
    fast hold worst slack 5.0 ps

``make -f scripts/checks.mk check-clock-tree`` on ``4_cts.odb``::

    check_clock_tree: 13493 sinks, latency 332.7 to 466.0 ps (mean 426.5), SS with the late derate
    check_clock_tree: FAIL skew 133.3 ps against at most 50 ps
    check_clock_tree: FAIL insertion delay 466.0 ps against at most 350 ps

The earliest sink is the weight SRAM's clock pin.

Global route
------------

With the adjustments of ``flow/route_pre_grt.tcl`` (0.55 on M2, 0.45 on
M3, 0.15 above) global routing took 24 s and ended without overflow; M2
demand fell from 193,553 to 136,393 against run 004, M4 rose::

    M2              365213        136393           37.35%             0 /  0 /  0
    M3              622681        180367           28.97%             0 /  0 /  0
    M4              792678        204290           25.77%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 502962 um
    [INFO RSZ-0032] Inserted 129 hold buffers.
    == after global route and repair
    slow setup worst slack 6.4 ps
    slow hold worst slack 15.0 ps
    fast setup worst slack 254.5 ps
    fast hold worst slack 4.2 ps

A typical-corner session on this database (``flow/clock_slew.tcl``, with
global-route parasitics) found 30 register and SRAM clock pins over the
specification's 60 ps, on nine nets: the clock gates of history banks 0
and 1 (135.1 and 111.1 ps; the gate of bank 0 sat 75 um from the pin)
and six leaf nets of 6 to 13 sinks (up to 90.9 ps). The routed ECO mends
them (``flow/route_eco.tcl``), and ``flow/cts_pre.tcl`` now puts each
SRAM's gate beside its pin before the tree.

Detailed route
--------------

Pin access took 4 min 46 s and the first iteration 33 min 35 s on 14
threads (25.6 GB peak), leaving 16,828 markers against 20,457 in run 004::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      186      0    317      0    373      0    492      0     89      0    124      0      4
    Recheck             20      0   4126      0   2664      0    619      0     64      0      5      0      0
    Short                0      1    956     35    487      4    351     19     49     13     39     12     13
    eolKeepOut           0      0   3705      0    277      0    477      0     34      0     59      0     12

The later passes went 1,768, 1,263 and 39 markers, then two passes over
the tiles around the last twelve (three shorts, seven spacing and one
end-of-line marker, all on M3) and one stubborn-tile pass of 38 minutes
that cleared them::

    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 387998 um.
    Total number of vias = 642038.
    [INFO DRT-0267] cpu time = 31:02:55, elapsed time = 02:47:15, memory = 23952.59 (MB), peak = 28366.55 (MB)

Detailed routing took 2 h 54 min in all, most of it in the first three
passes; run 004's first pass alone had taken 64 minutes on 7 threads.

Routed ECO
----------

``flow/clock_slew.tcl`` on the routed database with extracted parasitics
found every register and SRAM clock pin under the limit at TT, so the
clock part of the ECO had nothing to do; the 135 ps of the global-route
estimate had come from the M5 estimate of the clock wires::

    [INFO FLW-0981] Clock pins: worst slew 37.8 ps at TT; 0 nets over 50 ps

Extraction moved the slacks a long way from the estimates that the tree
and global route were built on::

    [INFO FLW-0970] slow setup worst slack 135.6 ps before the ECO
    [INFO FLW-0970] slow hold worst slack -72.7 ps before the ECO
    [INFO FLW-0970] fast setup worst slack 329.6 ps before the ECO
    [INFO FLW-0970] fast hold worst slack -53.8 ps before the ECO

115 endpoints missed hold at SS and 344 at FF. The worst start at gated
registers (input-buffer entries, about 124 ps at FF) and end at ungated
ones on ``clk_regs``, which the tree builder had delayed by nine BUFx12
(``delaybuf_72_clk`` to ``delaybuf_80_clk``, 192 ps at FF) to match gated
branches that it estimated with M5 wires; routed on M4 to M7, those
branches are faster::

    13.9  145.1 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
    16.2  192.2 ^ clkbuf_4_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     0.0  192.2 ^ u_hist_fill.pair[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
           -53.8   slack (VIOLATED)

The ECO did not produce a usable database. Its first pass repaired on
placement estimates, found no hold miss, buffered the eight ``scan_out``
ports and was stopped in its detailed route. The second, repairing on the
extracted parasitics, found 930 hold endpoints at the ECO's 5 ps margin
and inserted 11 hold buffers (worst -72.7 to -19.1 ps); incremental global
routing then stopped on congestion (GRT-0116), and with that allowed, the
ECO's detailed route read guides for all 654,750 net segments, not only
the changed ones, and had 625,860 markers at 40% of its first pass. It
was stopped. ``route-build`` (``make signoff``) leaves the ECO out until it
works, and the final stage of this run read the detailed route as it
came from the router: the ``scan_out`` ports are driven by the AND gates
directly and the hold misses above stand.

Next for the clock tree: estimate clock wires nearer the routed layers
than M5, or balance the ungated registers after routing, so that the
tree is not built around branch delays that routing removes.

Final stage and sign-off
------------------------

The final stage (fill, extraction, final report, GDS) read the detailed
route as the router left it and took 7 minutes. Its own figures, with the
SPEF read into each corner::

    == routed, extracted parasitics
    slow setup worst slack 30.7 ps
    slow hold worst slack 10.4 ps
    fast setup worst slack 265.6 ps
    fast hold worst slack -2.8 ps

The ECO's sessions, which extracted once with two corners loaded, had read
hold at -72.7 ps at SS and -53.8 ps at FF on the same routing, and
``flow/clock_slew.tcl`` 37.8 ps of worst clock-pin slew at TT where the
sign-off command reads 79.7 ps: neither session's parasitics can be
trusted as they stand, and both scripts need the SPEF read into each
corner as the final report does.

``signoff run signoff/londrina_nsr.toml -j 15 --record`` on this build,
from a checkout of ``be3e86b`` (the RTL of ``0bd042c``), in
``build/signoff/r005``::

    PASS  placement    4 of 4 items passed, 56 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  bench        14 of 14 items passed, 103 s
    PASS  macros       15 of 15 items passed, 136 s
    PASS  crossings    2 of 2 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  parasitics   3 of 3 items passed, 257 s
    FAIL  electrical   10 of 13 items passed, 258 s
            fail slew/func/SS: 2 pins over; worst place6298/A 0.3287 ns (at most 0.32), _95321_/A2 0.3228 ns (at most 0.32)
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    FAIL  slack        34 of 36 items passed, 267 s
            fail hold/func/FF: -0.000739 ns (at least 0), in_valid to u_ingress.write_ptr[0]$_SDFFE_PP0P_/D; 2 of 28022 endpoints miss, by 0.001147 ns in all
    PASS  corners      11 of 11 items passed, 273 s
    PASS  gatesim      22 of 22 items passed, 463 s
    PASS  lvs          7 of 7 items passed, 566 s
    PASS  power        3 of 3 items passed, 761 s
    PASS  exceptions   3 of 3 items passed, 951 s
    PASS  constrained  19 of 19 items passed, 953 s
    FAIL  clocks       8 of 10 items passed, 953 s
            fail slew/func/TT: 79.688 ps (at most 60), u_resolve.lane_sel_q[8]$_SDFFCE_PP0P_/CLK; 28 of 13486 pins over
    PASS  sdc          20 of 20 items passed, 954 s
    FAIL  ir           0 of 2 items passed, 1091 s
            fail drop/VDD: 7.6837 % (at most 3), 53.8 mV at u_conv_array.u_weights.u_macro (254.33, 34.56)
            fail drop/VSS: 9.769 % (at most 3), 68.4 mV at u_conv_array.u_weights.u_macro (254.33, 34.176)
    FAIL  drc          3 of 5 items passed, 1225 s
            fail rule/M8.S.1: 38 of 'Min. spacing between two M8' edges, when both edges are >= 80 nm : 40nm' at (222.03, 36.74) in londrina_nsr, ...
            fail rule/V8.S.1-2: 3491 of 'Min. spacing between V8 : 57.nm' at (312.76, 42.12) in londrina_nsr, ...
    PASS  mutants      2 of 2 items passed, 1251 s
    PASS  routing      5 of 5 items passed, 1283 s

(the shift-mode items repeat the func ones), then::

    FAIL  rtl          3 of 6 items passed, 2236 s
            fail outputs: 3 of 131 outputs differ from the RTL: hist_ready, in_ready, out_valid
            fail registers: 11272 of 13300 registers' next states differ from the RTL: ...
            fail macros: 83 of 780 macro inputs differ from the RTL: ...
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=10238 wire_length_um=3.88e+05 power_mw=57.196 period_ns=1 setup_slack_ns=0.030691 hold_slack_ns=-0.000739 ... segment_cycles=319.55
    SIGNOFF FAIL londrina_nsr (not signed off): 21 passed; failed: rtl, ir, drc, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The rtl check fails for the reasons that led to the two RTL changes before
the freeze (merged reset registers, constant register bits removed by
synthesis); on the synthesis of the frozen RTL it passes (run 006). Power
on the workload is 57.2 mW, of which 37.8 mW in the SRAMs; utilization
after routing 55.67%. Timing per corner, func
mode, from ``timing/func/CORNER/setup.rpt`` and ``hold.rpt``: setup
+30.7, +199.7 and +263.0 ps and hold +10.4, +7.0 and -0.7 ps at SS, TT
and FF. ``lock`` read N/A, since no copy of the locked limits lies beside
that checkout; ``antenna`` N/A, as the kit has no antenna rules.

What each failure points to, for the next layout (of the frozen RTL):

- hold at FF and the two slew pins at SS: a working routed ECO, or hold
  margin at global route;
- clock-pin slew at TT: leaf clusters of smaller diameter, since the
  worst pins sit on leaf nets spread over tens of microns;
- ``scan_out`` buffers: present in later builds (``flow/scan_stitch.tcl``);
- IR drop at the weight SRAM: more of its supply pins reached from M9, or
  straps beside it, and the sources of ``[power]`` checked against the
  neighbours' bumps;
- V8 spacing: a cut pitch of 0.114 um for the stacks to M9 in
  ``flow/pdn.tcl`` (the M8-to-M9 connection already uses it), and the M8
  straps clear of the stacks.

The project's own checks on this build (``make -f scripts/checks.mk checks
CHECKS_RESULTS=build/r005/...``): four-state reset PASS; scan shift PASS
on all eight chains of the final netlist (1,685 to 1,686 flip-flops, 684 s
in Icarus); SLVT 12.4% of 62,205 logic cells, PASS; stall register +50.4
ps, PASS (after its tracer learned to pass hold buffers, which it stopped
at first: ``stall_register not found``); clock tree FAIL against the own
targets, 432.6 ps insertion and 131.0 ps skew with the weight SRAM's clock
pin earliest.
