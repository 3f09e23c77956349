# Clock tree completion and timing repair

if {$::nsr_clock_structure} {
  nsr_connect_clock_root
} else {
  # Hang each SRAM back on its gated net, so its clock gate is a sink of the
  # register tree
  set block [ord::get_db_block]
  dict for {name net_name} $::nsr_sram_clocks {
    [[$block findInst $name] findITerm clk] connect [$block findNet $net_name]
  }
  utl::info FLW 952 "Hung [dict size $::nsr_sram_clocks] SRAM clock pins on the register tree."

  # Drive each SRAM clock pin from a stronger gate. An ICGx1 gave the pin a
  # slew of 600 ps and clocked the SRAM 150 ps after its flip-flops.
  set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  dict for {name net_name} $::nsr_sram_clocks {
    set gate [[[$block findNet $net_name] getFirstOutput] getInst]
    if {![$gate swapMaster $strong_gate]} {
      utl::error FLW 956 "Cannot swap [$gate getName] for [$strong_gate getName]."
    }
  }

  # Leaf clock nets wider than NSR_CLOCK_LEAF_UM behind buffers of their own
  source $::env(NSR_ROOT)/flow/clock_split.tcl
  nsr_split_clock_leaves
}

# Read the constraints again once the tree is built, so that the port
# budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(NSR_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size the structure's levels toward equal arrivals, then legalize
if {$::nsr_clock_structure} {
  nsr_size_clock_structure
  detailed_placement
  estimate_parasitics -placement
}

source $::env(NSR_ROOT)/flow/route_figures.tcl
set report $::env(REPORTS_DIR)/4_cts_figures.txt
file delete $report
nsr_report_figures $report "after the tree, before repair"

# Registers on port paths to the mean clock arrival
source $::env(NSR_ROOT)/flow/port_clocks.tcl
nsr_balance_port_clocks
estimate_parasitics -placement
nsr_report_figures $report "after the port registers' clocks, before repair"

# Keep repair off the structure's cells and nets. Tie their supply pins
# first, since global_connect leaves a marked cell alone, and estimate
# again, since repair refuses parasitics from before a netlist change
# (EST-0104).
if {$::nsr_clock_structure} {
  global_connect
  estimate_parasitics -placement
  nsr_mark_clock_structure
}

# Let hold repair use the kit's hold buffers HB1xp67 to HB4xp67, which the
# platform's *xp* pattern bars. They give more delay for their area than
# the BUFx2 that run 004 spent 8,776 times.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair setup at SS and hold at FF
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
nsr_report_figures $report "after repair and detailed placement"
utl::info FLW 953 "Wrote $report"
