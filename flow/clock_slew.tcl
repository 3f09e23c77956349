# Clock-pin slew at the typical corner

# The specification's limit for the slew at a register's clock pin holds
# at the typical corner, which the flow's sessions (slow and fast) do not
# load. This session reads the typical libraries, the routed database and
# extracted parasitics, and writes each clock net that drives a register
# or SRAM clock pin slower than NSR_CLOCK_SLEW_PS, with its driver and its
# worst pin, to FLOW_CLOCK_SLEW_NETS. The routed ECO then splits or moves
# what drives them.
#
#   FLOW_ODB, FLOW_CLOCK_SLEW_NETS, NSR_CLOCK_SLEW_PS, PLATFORM_DIR, NSR_ROOT
set platform $::env(PLATFORM_DIR)
set libraries [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_TT_* $platform/lib/NLDM/asap7sc7p5t_*_RVT_TT_* \
  $platform/lib/NLDM/asap7sc7p5t_*_SLVT_TT_*]
if {[llength $libraries] < 15} {
  utl::error FLW 980 "Found only [llength $libraries] typical libraries in $platform/lib/NLDM."
}
foreach library $libraries {
  if {[string match *FAKE* $library]} continue
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FLOW_ODB)
set ::clock_tree_built 1
read_sdc $::env(NSR_ROOT)/constraints/londrina_nsr_func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set limit $::env(NSR_CLOCK_SLEW_PS)
set nets [dict create]
set worst 0
set pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]]
foreach pin $pins {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF|fakeram)} [get_property $cell ref_name]]} continue
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $limit} continue
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {![dict exists $nets $name] || [dict get $nets $name slew] < $slew} {
    set driver [get_cells -of_objects [lindex [get_pins -of_objects $net -filter "direction==output"] 0]]
    dict set nets $name [dict create slew $slew pin [get_full_name $pin] \
      driver [get_full_name $driver] master [get_property $driver ref_name]]
  }
}
set handle [open $::env(FLOW_CLOCK_SLEW_NETS) w]
puts $handle "# Clock nets with a register or SRAM clock pin over $limit ps at TT, written by flow/clock_slew.tcl"
puts $handle "# net driver master worst_slew_ps worst_pin"
dict for {name info} $nets {
  puts $handle [list $name [dict get $info driver] [dict get $info master] \
    [format %.1f [dict get $info slew]] [dict get $info pin]]
}
close $handle
utl::info FLW 981 [format "Clock pins: worst slew %.1f ps at TT; %d nets over %s ps, listed in %s" \
  $worst [dict size $nets] $limit $::env(FLOW_CLOCK_SLEW_NETS)]
