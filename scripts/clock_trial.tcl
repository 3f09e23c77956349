# Clock structure trial on a placed database

# Builds and sizes the clock structure (flow/clock_structure.tcl) on
# CLOCK_TRIAL_ODB, a placement from before the tree, outside the flow, and
# prints the latency of every register and SRAM clock pin at SS on
# placement parasitics after the build, after sizing and after legalizing.
# Writes the result to CLOCK_TRIAL_OUT. NSR_CLOCK_DRIVERS selects the
# version with a driver behind every gate.

source $::env(NSR_ROOT)/flow/corner_liberty.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
nsr_read_corner_liberty SS slow
nsr_read_corner_liberty FF fast
read_db $::env(CLOCK_TRIAL_ODB)
read_sdc [file rootname $::env(CLOCK_TRIAL_ODB)].sdc
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(NSR_ROOT)/flow/cts_wire_rc.tcl
source $::env(NSR_ROOT)/flow/clock_structure.tcl

proc figures {label} {
  set low {}
  set high {}
  set sum 0.0
  set pins [all_registers -clock_pins]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    if {![llength $low] || $arrival < [lindex $low 0]} {
      set low [list $arrival [get_full_name $pin]]
    }
    if {![llength $high] || $arrival > [lindex $high 0]} {
      set high [list $arrival [get_full_name $pin]]
    }
  }
  puts [format "clock_trial: %s: %d sinks, latency %.1f to %.1f ps (mean %.1f), skew %.1f ps; earliest %s, latest %s" \
    $label [llength $pins] [lindex $low 0] [lindex $high 0] [expr {$sum / [llength $pins]}] \
    [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $low 1] [lindex $high 1]]
}

# Build, join, time
set start [clock seconds]
nsr_build_clock_structure
nsr_connect_clock_root
set ::clock_tree_built 1
read_sdc $::env(NSR_ROOT)/constraints/londrina_nsr_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
figures built

# Size, then legalize
nsr_size_clock_structure
estimate_parasitics -placement
figures sized
puts "clock_trial: sizing took [expr {[clock seconds] - $start}] s"
detailed_placement
estimate_parasitics -placement
figures legalized
write_db $::env(CLOCK_TRIAL_OUT)
