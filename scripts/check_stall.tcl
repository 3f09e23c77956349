# Stall register setup slack

# Time the database with the flow's own set-up. A database from the clock
# tree on gets propagated clocks, and port budgets from their mean arrival.
set odb $::env(CHECK_ODB)
set limit $::env(CHECK_MIN_SLACK_PS)
if {![file exists $odb]} {
  puts "check_stall: FAIL no database $odb"
  exit 1
}
set ::clock_tree_built [regexp {^[4-6]_} [file tail $odb]]
puts "check_stall: $odb, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clock"
set ::env(FLOW_ODB) $odb
set ::env(FLOW_REPORT) $::env(CHECK_REPORT)
# Print only what the check judges: the report's placement summary goes to
# its file alone
set ::nsr_report_quiet 1
source $::env(NSR_ROOT)/flow/report_timing.tcl

# Read the stall registers that the report found
set handle [open $::env(CHECK_REPORT)]
set found {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^stall_register (\S+) setup_slack_ps } $line -> name]} {
    lappend found $name
  }
}
close $handle
if {![llength $found]} {
  puts "check_stall: FAIL no stall register in $::env(CHECK_REPORT)"
  exit 1
}

source $::env(NSR_ROOT)/scripts/check_parasitics.tcl
puts "check_stall: parasitics $parasitics"

# Take the worst of the capture of out_ready and the stall paths it launches
set worst {}
foreach name $found {
  # Read each path before the next search, which frees it
  set data_pin [get_pins -of_objects [get_cells $name] -filter "name == D"]
  set path [lindex [find_timing_paths -to $data_pin -path_delay max] 0]
  if {$path eq ""} {
    puts "check_stall: FAIL no timed path into $name"
    exit 1
  }
  set capture [get_property $path slack]
  set path [lindex [find_timing_paths -from [get_cells $name] -path_delay max] 0]
  if {$path eq ""} {
    puts "check_stall: FAIL no timed path from $name"
    exit 1
  }
  set launch [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "check_stall: %s capture slack %.1f ps, launch slack %.1f ps to %s" $name $capture $launch $endpoint]
  set slack [expr {min($capture, $launch)}]
  if {![llength $worst] || $slack < [lindex $worst 1]} {
    set worst [list $name $slack]
  }
}

lassign $worst name slack
set verdict [expr {$slack >= $limit ? "PASS" : "FAIL"}]
puts [format "check_stall: %s stall register %s (of %d) worst setup slack %.1f ps against at least %s ps, func mode, SS" \
  $verdict $name [llength $found] $slack $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
