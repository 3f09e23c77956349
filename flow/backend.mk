# Londrina-NSR back-end settings

# Timing corners
# Repair setup at SS and hold at FF in one session. The SRAMs have a
# typical view only, so it serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Repair hold with 5 ps to spare. A margin of 20 ps put 14,700 scan and
# data endpoints under it and ran out of buffers (RSZ-0060).
export HOLD_SLACK_MARGIN = 5

# Repair slew to 10% under the libraries' limit: two pins of run 005 came
# out of routing 3% over it at SS.
export SLEW_MARGIN = 10

# Clock tree
# Estimate clock wires as M5, which has 19 ohm/um against the platform's
# 51 for its clock default.
export LAYER_PARASITICS_FILE = $(NSR_ROOT)/flow/cts_wire_rc.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf clusters of at most 20 um and 16 sinks. With the tree builder's
# defaults (50 um, 20 sinks) run 005 had 28 register clock pins over the
# specification's 60 ps of slew at TT (79.7 ps), all on wide leaf nets.
export CTS_CLUSTER_DIAMETER = 20
export CTS_CLUSTER_SIZE = 16
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(NSR_ROOT)/flow/cts_pre.tcl
# Distance in um from an SRAM edge to its clock gate when the routed ECO
# moves the gate: the 2 um halo and a half micron more. The stages erase
# MACRO_ROWS_HALO_X, so it has a name of its own.
export NSR_SRAM_GATE_GAP = 2.5
# The planned clock structure (flow/clock_structure.tcl) in place of the
# tree builder's tree, with a driver buffer behind every gate (version B
# of run 013). NSR_CLOCK_STRUCTURE=0 builds release 1.0's tree.
export NSR_CLOCK_STRUCTURE ?= 1
export NSR_CLOCK_DRIVERS ?= 1
# Leaf clock nets wider than 30 um (half-perimeter) split behind buffers
# of the tree's own kind (flow/clock_split.tcl). At 40 um, runs 007 and
# 008 kept one leaf net of 33 um (9 flip-flops, 75 um of routed wire) at
# 65.3 ps of clock-pin slew at TT, against 60. Every part of a split net
# hangs on the original net, so that each sink gains one stage. Run 009
# split the halves again behind the first buffers, which put up to four
# in series and added 74 ps of skew (run 010).
export NSR_CLOCK_LEAF_UM = 30
export NSR_CLOCK_LEAF_BUFFER = BUFx12_ASAP7_75t_L
# Registers on port paths within 20 ps of the mean clock arrival at SS
export NSR_PORT_CLOCK_PS = 20
export NSR_PORT_CLOCK_ROUNDS = 3
export NSR_PORT_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export POST_CTS_TCL = $(NSR_ROOT)/flow/cts_post.tcl

# Global and detailed routing
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(NSR_ROOT)/flow/route_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(NSR_ROOT)/flow/route_post_grt.tcl
export POST_DETAIL_ROUTE_TCL = $(NSR_ROOT)/flow/global_connect.tcl
# Detailed route on 8 threads, whatever the flow's count, so that its peak
# memory stays inside the machine's 48 GiB without swap
# (flow/route_pre_drt.tcl)
export PRE_DETAIL_ROUTE_TCL = $(NSR_ROOT)/flow/route_pre_drt.tcl
export NSR_DRT_THREADS ?= 8

# Routed ECO (flow/route_eco.tcl): hold at FF and SS with 3 ps to spare,
# and port registers within 35 ps of the mean clock arrival at SS. The
# tree brings them within 20 ps on placement estimates, and routing moved
# one of run 009's by 31 ps, to 51.1 ps against the specification's 50.
export NSR_ECO_HOLD_PS = 3
export NSR_ECO_PORT_CLOCK_PS = 35

# Final report
# M8 and M9 need a resistance before the drop analysis (PSM-0021), and
# each corner needs its own SPEF.
export PRE_FINAL_REPORT_TCL = $(NSR_ROOT)/flow/final_pre_report.tcl
export POST_FINAL_REPORT_TCL = $(NSR_ROOT)/flow/final_post_report.tcl
