# Timing model at one corner

# Read one corner only, because with several loaded every model gets the
# slow corner's clock-to-output
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

source $::env(NSR_ROOT)/flow/corner_liberty.tcl
nsr_read_corner_liberty $corner
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
puts "handoff_liberty: $corner, [file tail $::env(HANDOFF_ODB)] with [file tail $::env(HANDOFF_SPEF)]"

# Read the functional constraints without their driving cells, because
# write_timing_model would add the clock port's driver delay to every arc
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics again, since set_load in the SDC leaves the loaded
# nets timed wrongly until then
read_spef $::env(HANDOFF_SPEF)

# Report the clock arrival that the chip's tree must balance
source $::env(NSR_ROOT)/flow/port_clocks.tcl
set mean [mean_clock_arrival clk]
lassign [nsr_port_clock_offsets [nsr_port_clock_pins]] scene port_mean offsets
set values [dict values $offsets]
set handle [open $::env(HANDOFF_CLOCK_REPORT) w]
foreach line [list \
  "corner $corner, mode func, extracted parasitics, ideal edge at the clk pin" \
  [format "mean_arrival_ps %.1f" $mean] \
  [format "port_registers %d" [llength $values]] \
  [format "port_register_offset_ps %.1f %+.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] \
  [format "port_register_mean_ps %.1f" [expr {$port_mean + [tcl::mathop::+ {*}$values] / [llength $values]}]]] {
  puts "handoff_liberty: $line"
  puts $handle $line
}
close $handle

set model $::env(HANDOFF_LIB)
write_timing_model -library_name londrina_nsr_[string tolower $corner] -cell_name londrina_nsr $model

# Take out VDD and VSS, which write_timing_model lists as signal inputs.
# The kit's macro models have no supply pins either, and the LEF has them.
set handle [open $model]
set text [read $handle]
close $handle
foreach name {VDD VSS} {
  set pattern "\n *pin\\(\"$name\"\\) \\{\n *direction : input;\n *capacitance : 0\\.0+;\n *\\}"
  if {[regsub $pattern $text "" text] != 1} {
    utl::error FLW 980 "The model of $corner has no single signal pin $name to take out."
  }
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
puts "handoff_liberty: wrote $::env(HANDOFF_LIB)"
