# Clock tree skew and insertion delay

set odb $::env(CHECK_ODB)
set max_skew $::env(CHECK_MAX_SKEW_PS)
set max_insertion $::env(CHECK_MAX_INSERTION_PS)
if {![file exists $odb]} {
  puts "check_clock_tree: FAIL no clock tree database $odb"
  exit 1
}
if {![regexp {^[4-6]_} [file tail $odb]]} {
  puts "check_clock_tree: FAIL [file tail $odb] is from before the clock tree"
  exit 1
}

# Time the database with the flow's own set-up and propagated clocks
set ::clock_tree_built 1
set ::env(FLOW_ODB) $odb
set ::env(FLOW_REPORT) $::env(CHECK_REPORT)
# Print only what the check judges: the report's placement summary goes to
# its file alone
set ::nsr_report_quiet 1
source $::env(NSR_ROOT)/flow/report_timing.tcl
source $::env(NSR_ROOT)/scripts/check_parasitics.tcl
puts "check_clock_tree: parasitics $parasitics"

# Take the late rising arrival at every flip-flop and SRAM clock pin. It
# counts from the ideal edge at the port, so it holds the port driver's
# delay, as report_clock_latency does.
set sinks [all_registers -clock_pins]
if {![llength $sinks]} {
  puts "check_clock_tree: FAIL no register clock pins"
  exit 1
}
set earliest {}
set latest {}
set sum 0.0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "check_clock_tree: FAIL no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set sum [expr {$sum + $arrival}]
  if {![llength $earliest] || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {![llength $latest] || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
}
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts [format "check_clock_tree: %d sinks, latency %.1f to %.1f ps (mean %.1f), SS with the late derate" \
  [llength $sinks] [lindex $earliest 0] $insertion [expr {$sum / [llength $sinks]}]]
puts "check_clock_tree: earliest [lindex $earliest 1], latest [lindex $latest 1]"

# Judge both figures
set failed 0
foreach {figure value limit} [list "skew" $skew $max_skew "insertion delay" $insertion $max_insertion] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  puts [format "check_clock_tree: %s %s %.1f ps against at most %s ps" $verdict $figure $value $limit]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
}
exit $failed
