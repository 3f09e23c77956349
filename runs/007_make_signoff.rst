Run 007: make signoff from a clean checkout
============================================

``make signoff FLOW_CPUS=0-13 FLOW_THREADS=14 JOBS=15 SIGNOFF_FLAGS=--record``
in a fresh clone of commit ``b961d0d``, the frozen RTL of ``47500e7`` with
the flow of this session: ``build/release`` emptied, the flow from
synthesis to GDS (``route-build``), ``signoff run signoff/londrina_nsr.toml``
on that build, then ``make checks`` on it. Two earlier starts of the same
command were stopped before detailed routing, to take in the leaf clock
buffers and then a name clash that they brought (see below).

Changes since run 005
---------------------

- Supply grid (``flow/pdn.tcl``): each SRAM has three VDD and VSS pairs of
  2.0 um M9 straps across it instead of one pair of 1.6 um, so each net
  has 6.0 um of M9 there; other pairs are 2.0 um wide too. The stacked
  vias use a cut pitch of 0.114 um (0.078 um before, which left the V8
  cuts 0.038 um apart against the 0.057 um of V8.S.1-2), and the M8 straps
  lie halfway between two rails (pdngen places a strap by its centre;
  run 005 was 0.04 um off). pdngen drops a strap that a separate call puts
  1.2 um from another net's strap (``PDN-0179`` on a trial, and missing VSS
  straps on another), so each SRAM's group is one call at a 6.4 um pitch
  and other pairs keep 2.6 um from it. A probe of the floorplan's grid
  found no two V8 cuts closer than 0.057 um and no M8 shapes of the two
  nets closer than 0.04 um. The supply sources were regenerated from that
  floorplan (``make -f flow/flow.mk flow-sources``): 33 straps a net, each
  fed at both ends.
- Clock tree: leaf clusters of at most 20 um and 16 sinks, and
  ``flow/clock_split.tcl`` after the tree, which puts every leaf clock net
  wider than 40 um (half-perimeter) behind BUFx12 buffers at the centres
  of its halves, and an SRAM's lone clock pin behind a buffer beside it.
  The tree builder clusters the register tree only: below a clock gate it
  stops its H-tree at 15 sinks a branch, and those leaf nets spanned up to
  90 um here. A typical-corner session on the tree with placement
  parasitics read a worst register or SRAM clock-pin slew of 47.0 ps with
  the split, against 160.9 ps (history bank 0's SRAM, its gate 76 um away)
  and 87.4 ps (``u_conv_array.write_hot``) without it.
- The flow repairs slew 10% under the libraries' limit (``SLEW_MARGIN``),
  and the flow SDC times input hold 10 ps early.

Flow (``build/release``)
------------------------

Synthesis gave the frozen netlist of run 006 (56,351 cells, 13,501
flip-flops); the outline is the committed one (core 355.86 x 89.10 um,
330 rows, 52.90%). The grid script placed a group of six straps over each
of the seven SRAMs, a pair over each of the three pin channels and pairs
in the three wider gaps, 33 straps a net::

    [INFO FLW-0930] M9 group of 6 straps over u_conv_array.u_weights.u_macro at 253.79 um
    [INFO FLW-0931] M9 pair over the 12.98 um channel at 238.94 um
    [INFO FLW-0935] M9 pairs in the 95.87 um gap from 262.15 um: 5, 19.81 um apart
    [INFO FLW-0932] M9 straps: 66, of which 24 in pairs between SRAM columns

After the tree, the split and the port registers::

    [INFO FLW-0991] Leaf clock nets wider than 40 um: 98 (widest 89.6 um); 218 buffers added.
    [INFO FLW-0962] Port registers after round 1: 1167, at slow from -17.1 to +19.1 ps of the mean 409.9 ps; 0 early and 0 late by more than 20 ps
    [INFO RSZ-0032] Inserted 1930 hold buffers.
    == after repair and detailed placement
    slow setup worst slack 3.7 ps
    slow hold worst slack 13.3 ps
    fast setup worst slack 257.0 ps
    fast hold worst slack 3.1 ps

Global route had no overflow (17.09% of the resources used, 496,308 um)
and repair added 231 hold buffers: SS setup +0.2 ps, hold +13.4 ps; FF hold
+5.0 ps. The detailed route took 1 h 41 min on 14 threads: 18,732 markers
after the first pass, 2,534 after the second, 0 at the end. The final
report, on the extracted parasitics read into each corner, gave SS setup
-6.5 ps and FF hold -3.5 ps. From a clean clone the whole command took
146 minutes: 21 minutes to global route, 101 in detailed routing, 5 for
the final stage and GDS, 15 for ``signoff run`` and 4 for ``make checks``.

Sign-off of run 007
-------------------

``signoff run signoff/londrina_nsr.toml -j 15 -D work=build/release
--out build/signoff/release --record``::

    FAIL  electrical   13 of 16 items passed, 175 s
            fail pending/slew/func/SS: nothing fails under the pending row londrina_nsr:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row londrina_nsr:electrical:slew/shift/SS: remove the row
            fail pending/port_buffers: nothing fails under the pending row londrina_nsr:electrical:port_buffers: remove the row
    FAIL  slack        33 of 36 items passed, 187 s
            fail setup/func/SS: -0.006488 ns (at least 0), u_resolve.tap_select_q[8]$_SDFFE_PP0P_/QN to u_resolve.u_kernel_sigmoid.seg_n_q[2]$_DFF_P_/D; 3 of 28052 endpoints miss, by 0.01387 ns in all
            fail hold/func/FF: -0.003472 ns (at least 0), u_hist_fill.g_entry[2].entry_q[0]$_DFF_P_/QN to u_warp.u_bank0.u_macro/wd_in[0]; 12 of 28052 endpoints miss, by 0.01926 ns in all [open: ...]
            fail hold/shift/FF: -0.003472 ns (at least 0), u_hist_fill.g_entry[2].entry_q[0]$_DFF_P_/QN to u_warp.u_bank0.u_macro/wd_in[0]; 12 of 28052 endpoints miss, by 0.01926 ns in all [open: ...]
    OPEN  clocks       8 of 10 items passed, 536 s
            fail slew/func/TT: 65.281 ps (at most 60), u_hist_fill.g_entry[2].entry_q[126]$_DFF_P_/CLK; 9 of 13501 pins over [open: ...]
            fail slew/shift/TT: 65.281 ps (at most 60), u_hist_fill.g_entry[2].entry_q[126]$_DFF_P_/CLK; 9 of 13501 pins over [open: ...]
    OPEN  ir           0 of 2 items passed, 657 s
            fail drop/VDD: 3.327 % (at most 3), 23.3 mV at u_conv_array.u_weights.u_macro (253.79, 34.56) [open: ...]
            fail drop/VSS: 3.5434 % (at most 3), 24.8 mV at u_conv_array.u_weights.u_macro (253.79, 34.176) [open: ...]
    FAIL  drc          3 of 5 items passed, 679 s
            fail pending/rule/M8.S.1: nothing fails under the pending row londrina_nsr:drc:rule/M8.S.1: remove the row
            fail pending/rule/V8.S.1-2: nothing fails under the pending row londrina_nsr:drc:rule/V8.S.1-2: remove the row
    FAIL  rtl          7 of 10 items passed, 872 s
            fail pending/outputs: nothing fails under the pending row londrina_nsr:rtl:outputs: remove the row
            fail pending/registers: nothing fails under the pending row londrina_nsr:rtl:registers: remove the row
            fail pending/macros: nothing fails under the pending row londrina_nsr:rtl:macros: remove the row
    SIGNOFF FAIL londrina_nsr (not signed off): 22 passed; failed: rtl, drc, slack, electrical; open: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

(pending annotations shortened to ``[open: ...]``)

The rtl, drc and electrical failures are only pending rows of run 005
whose items now pass: the rtl check proves the frozen RTL against this
netlist (29 of 41,615 compare points rest on 20,000 random cycles), the
deck finds no V8.S.1-2 or M8.S.1 marker, no pin is over the slew limit at
SS, and every ``scan_out`` has its buffer. Static drop fell from 7.68% to
3.33% (VDD) and from 9.77% to 3.54% (VSS), still at the weight SRAM; the
clock-pin slew at TT from 79.7 ps on 28 pins to 65.3 ps on 9. Power 57.1
mW (37.8 mW in the SRAMs, 7.0 mW clock, 1.0 mW leakage), 61,354 placed
cells, 10,170 um2 of cells and 55.8% utilization, 382,838 um of wire.
The mutants check passes (28 of 30 and 16 of 20) with a new control
survivor, 111 (``u_resolve.seg_end`` stuck at 1 in the window's segment
end), which has no better test yet.

``make checks`` on the same build: four-state reset PASS, scan shift on
the final netlist PASS for all eight chains (1,687 to 1,688 flip-flops),
SLVT 10.7% PASS, stall register +23.1 ps PASS, clock tree FAIL (209.3 ps
skew, 520.6 ps insertion, against the flow's own 50 and 350 ps). make
signoff therefore exited non-zero, as it must::

    check_reset: PASS
    check_scan: PASS, 13501 flip-flops on 8 chains of 1687 to 1688
    check_slvt: PASS SLVT share 10.7% against at most 32%
    check_stall: PASS stall register u_egress.ready_q$_DFF_P_ (of 1) worst setup slack 23.1 ps against at least 0 ps, func mode, SS
    check_clock_tree: 13508 sinks, latency 311.3 to 520.6 ps (mean 405.7), SS with the late derate
    check_clock_tree: FAIL skew 209.3 ps against at most 50 ps
    check_clock_tree: FAIL insertion delay 520.6 ps against at most 350 ps

Run 008: the routed ECO on run 007
----------------------------------

A copy of run 007's build in ``build/r008``, then ``make -f
flow/backend_flow.mk route-eco route-final FLOW_WORK=build/r008``:
``flow/route_eco_rc.tcl`` extracts 5_route.odb into a SPEF and
``flow/route_eco.tcl`` reads it into both corners and swaps cells between
the L, R and SL flavours on the failing paths, each swap kept only where
it improves its endpoint and leaves the other corner's worst slack at or
above its target. Its timing before the swaps equalled the sign-off
command's, to the tenth of a picosecond::

    [INFO FLW-0970] slow setup worst slack -6.5 ps before the ECO
    [INFO FLW-0970] fast hold worst slack -3.5 ps before the ECO
    [INFO FLW-0984] u_resolve.tap_select_q[8]$_SDFFE_PP0P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, setup slack at u_resolve.u_kernel_sigmoid.seg_n_q[2]$_DFF_P_/D -6.5 to 1.0 ps
    [INFO FLW-0984] u_hist_fill.g_entry[2].entry_q[0]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold slack at u_warp.u_bank0.u_macro/wd_in[0] -3.5 to 5.1 ps
    [WARNING FLW-0985] Hold slack at u_conv_array.g_pair[7].g_word[0].even_q[54]$_DFF_P_/SI stays at 1.3 ps.
    [INFO FLW-0970] slow setup worst slack 1.0 ps after the ECO
    [INFO FLW-0970] slow hold worst slack 16.5 ps after the ECO
    [INFO FLW-0970] fast hold worst slack 1.3 ps after the ECO

70 swaps in all: one flip-flop to SL for setup, 67 flip-flops and two
buffers to R for hold at FF (target 3 ps; one scan link stays at 1.3 ps).
No cell moves and no wire changes, so the final stage only writes the
netlist, SPEF and GDS again.

Two earlier forms of this ECO failed and are not in the flow. One that
repaired with buffers and routed the changed nets again (run 005, and
again on run 007 with every unchanged cell locked around the
legalization) made the detailed router read the guides of every net and
reach 625,665 markers 30% into its first pass; it was stopped. One that
extracted in the same session as the swaps wrote a database whose wires
the extraction had reordered: its GDS lacked nine M2 shapes, and the
sign-off command's lvs check failed on them (gds/wires). The extraction
now has a session of its own, and the nets in run 008's final DEF are
the same as run 007's, line for line.

``signoff run signoff/londrina_nsr.toml -j 15 -D work=build/r008 --out
build/signoff/r008``::

    PASS  electrical   13 of 13 items passed, 147 s
    PASS  slack        36 of 36 items passed, 159 s
    PASS  lvs          7 of 7 items passed, 269 s
    OPEN  clocks       8 of 10 items passed, 460 s
            fail slew/func/TT: 65.281 ps (at most 60), u_hist_fill.g_entry[2].entry_q[126]$_DFF_P_/CLK; 9 of 13501 pins over
    PASS  drc          3 of 3 items passed, 590 s
    OPEN  ir           0 of 2 items passed, 620 s
            fail drop/VDD: 3.327 % (at most 3), 23.3 mV at u_conv_array.u_weights.u_macro (253.79, 34.56)
            fail drop/VSS: 3.5434 % (at most 3), 24.8 mV at u_conv_array.u_weights.u_macro (253.79, 34.176)
    PASS  rtl          7 of 7 items passed, 784 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN londrina_nsr (not signed off): 27 passed; open: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passes, among them bench, coverage, mutants, gatesim (22
of 22 on the synthesized and final netlists), equiv, rtl, structure,
crossings, placement, grid, macros, routing, lvs, power and the timing
groups. ``make -f scripts/checks.mk checks`` on ``build/r008``: reset,
scan shift on the final netlist (all eight chains), SLVT 10.7% and stall
register +23.1 ps pass; the clock tree misses the flow's own skew and
insertion targets as in run 007. The sign-off command's slacks, func
mode: setup +1.0, +205.5 and +269.9 ps and hold +16.5, +7.6 and +3.0 ps
at SS, TT and FF (the flow's own session read 1.3 ps at FF on a scan
link; the command's worst hold in either mode is 3.0 ps).

Open after these runs
---------------------

- Clock-pin slew at TT: nine pins of one leaf net,
  ``clknet_4_15__leaf_u_hist_fill.g_entry[2].entry_clk`` (9 flip-flops over
  29 x 4 um, 75 um of routed wire), at up to 65.3 ps; the split stopped
  at 40 um of half-perimeter and this net has 33. The flow now splits from
  30 um (``NSR_CLOCK_LEAF_UM``), as in run 009 below.
- Static drop at the weight SRAM, 3.33% and 3.54%. The command's current
  file (``ir/VSS.current.csv`` of run 008) shows where: the VSS straps
  over the line buffer 1 and weight SRAM column carry the current north,
  from about 0.02 mA at y = 25 um to 2.3 mA each at y = 46 um and 5.1 mA
  each at the north edge, while their southern half carries under 0.4 mA.
  Along 58 um of 2.0 um M9 (0.2 ohm per um) that is the drop; more M9
  width over that column, or a path for the weight SRAM's current to the
  south edge, is the next step.
- The clock tree's skew (209.3 ps) and insertion (520.6 ps) against the
  flow's own 50 and 350 ps.
- A new control mutant survivor, 111, without a better test yet.
- ``make signoff`` with the routed ECO inside has not run end to end;
  run 008 ran its new stage and the final stage by hand on a copy of run
  007's build.

Run 009: make signoff with the routed ECO and the 30 um split
-------------------------------------------------------------

``make signoff FLOW_CPUS=0-13 FLOW_THREADS=14 JOBS=14`` in a fresh clone of
``133d0c5``: the flow of run 007 with the leaf clock split from 30 um
(187 nets, 440 buffers) and the routed ECO inside ``route-build``. It ran
end to end in 155 minutes. After the tree: SS setup +8.2 ps, FF hold +3.2
ps; after global route SS setup +0.2 ps, FF hold +4.9 ps; detailed route 0
markers. The ECO, in the build, with 55 flavour swaps::

    [INFO FLW-0970] slow setup worst slack -0.3 ps before the ECO
    [INFO FLW-0970] slow hold worst slack 10.1 ps before the ECO
    [INFO FLW-0970] fast setup worst slack 267.3 ps before the ECO
    [INFO FLW-0970] fast hold worst slack -4.6 ps before the ECO
    [INFO FLW-0970] slow setup worst slack 14.0 ps after the ECO
    [INFO FLW-0970] slow hold worst slack 15.5 ps after the ECO
    [INFO FLW-0970] fast setup worst slack 267.3 ps after the ECO
    [INFO FLW-0970] fast hold worst slack 3.1 ps after the ECO
    [INFO FLW-0974] Wrote 5_route.odb after 55 flavour swaps.

``signoff run`` inside make signoff (no ``--record``)::

    FAIL  electrical   7 of 13 items passed, 152 s
            fail slew/func/SS: 45 pins over; worst _74929_/B 0.3379 ns (at most 0.32), _74930_/A2 0.3378 ns (at most 0.32)
            fail slew/func/TT: 44 pins over; worst _74929_/B 0.3351 ns (at most 0.32), _74930_/A2 0.3351 ns (at most 0.32)
            fail slew/func/FF: 46 pins over; worst _74929_/B 0.3498 ns (at most 0.32), _74930_/A2 0.3497 ns (at most 0.32)
            fail slew/shift/SS: 45 pins over; worst _74929_/B 0.3379 ns (at most 0.32), _74930_/A2 0.3378 ns (at most 0.32)
            fail slew/shift/TT: 44 pins over; worst _74929_/B 0.3351 ns (at most 0.32), _74930_/A2 0.3351 ns (at most 0.32)
            fail slew/shift/FF: 46 pins over; worst _74929_/B 0.3498 ns (at most 0.32), _74930_/A2 0.3497 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 160 s
    PASS  lvs          7 of 7 items passed, 282 s
    FAIL  clocks       9 of 12 items passed, 484 s
            fail port_skew/func/SS/clk: 0.051112 ns (at most 0.05), u_egress.skid_count_q[0]$_SDFFE_PP0P_/CLK at 0.4323, mean 0.3812; 1 of 1161 port registers over
            fail pending/slew/func/TT: nothing fails under the pending row londrina_nsr:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row londrina_nsr:clocks:slew/shift/TT: remove the row
    OPEN  ir           0 of 2 items passed, 526 s
            fail drop/VDD: 3.3287 % (at most 3), 23.3 mV at u_conv_array.u_weights.u_macro (253.79, 34.56) [open: ...]
            fail drop/VSS: 3.5423 % (at most 3), 24.8 mV at u_conv_array.u_weights.u_macro (253.79, 34.176) [open: ...]
    PASS  drc          3 of 3 items passed, 642 s
    PASS  rtl          7 of 7 items passed, 809 s
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.013955, recorded as -0.006488 (within 0.02)
    SIGNOFF FAIL londrina_nsr (not signed off): 25 passed; failed: clocks, electrical, record; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

(pending annotations shortened to ``[open: ...]``)

The clock-pin slew at TT now passes (55.1 ps at worst). Three new misses:
one port register 1.1 ps over the 50 ps port skew
(``u_egress.skid_count_q[0]``); 44 to 46 pins over the 0.32 ns slew limit,
all loads of one net (``net5905``, 112 loads on a BUFx10), which the ECO
does not look at; and the record check, whose setup figure moved by 20.4
ps from run 007's (-6.5 to +14.0 ps). ``signoff run --only slack --record``
on the same build then renewed the setup and hold figures in
``runs/signoff.csv``. The static drop is unchanged (3.33% and 3.54%).
Power 57.5 mW, 61,760 placed cells, 56.0% utilization. make checks: reset
and scan shift (8 chains) PASS, SLVT 10.6% PASS, stall register +29.2 ps
PASS, clock tree FAIL (217.6 ps skew, 537.4 ps insertion).
