# Placed timing at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*]] {
  read_liberty $lib
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_db $::env(FLOW_ODB)
read_sdc constraints/londrina_nsr_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(FLOW_REPORT)
set handle [open $report w]
# A check that sources this file for the stall register, and then times
# the database on its own parasitics, sets ::nsr_report_quiet: the summary
# below then goes to the report alone, marked as an estimate that the
# check does not judge.
if {![info exists ::nsr_report_quiet]} {
  set ::nsr_report_quiet 0
}
proc note {line} {
  upvar handle handle
  if {!$::nsr_report_quiet} {
    puts $line
  }
  puts $handle $line
}

# Summary in ps
if {$::nsr_report_quiet} {
  puts $handle "# Placement-parasitics estimate, written before the check reads its own parasitics; the check does not judge these figures."
}
note "design [file tail $::env(FLOW_ODB)], mode func, corner SS, placement parasitics"
note [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
note [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
note [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
note "setup_violations [sta::endpoint_violation_count max]"

# Find the stall register: its D is on the out_ready net, behind port and
# hold buffers only
set block [ord::get_db_block]
set nets [list [[$block findBTerm out_ready] getNet]]
set stall {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      lappend stall [$inst getName]
    }
  }
}
foreach name $stall {
  set pin [get_pins -of_objects [get_cells $name] -filter "name == D"]
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  note [format "stall_register %s setup_slack_ps %.1f" $name [get_property $path slack]]
}
if {![llength $stall]} {
  note "stall_register not found"
}

# Worst paths
close $handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew input_pin} -digits 1 >> $report
report_checks -path_delay max -group_path_count 200 -format end >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
if {!$::nsr_report_quiet} {
  puts "wrote $report"
}
