# Hold paths before repair, traced to their clocks

# Reads HOLD_TRACE_ODB with HOLD_TRACE_SDC, writes HOLD_TRACE_TABLE, and
# compares with HOLD_TRACE_COMPARE, another build's table, when it is set.
# The database is only changed in memory.

proc fail {message} {
  puts "hold_trace: FAIL $message"
  exit 1
}

foreach name {HOLD_TRACE_ODB HOLD_TRACE_SDC HOLD_TRACE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb $::env(HOLD_TRACE_ODB)
set sdc $::env(HOLD_TRACE_SDC)
foreach file [list $odb $sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# Load both corners, as the flow's repair does
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
source $::env(NSR_ROOT)/flow/corner_liberty.tcl
define_corners slow fast
nsr_read_corner_liberty SS slow
nsr_read_corner_liberty FF fast
read_db $odb
read_sdc $sdc
set ::env(PLATFORM_DIR) $platform
source $::env(NSR_ROOT)/flow/cts_wire_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "hold_trace: timed [file tail $odb] at SS and FF on placement parasitics"

# Count the hold buffers and every other buffer
set block [ord::get_db_block]
set hold_names {}
set other_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} continue
  if {[string match hold* [$inst getName]]} {
    lappend hold_names [$inst getName]
  } else {
    incr other_buffers
  }
}
if {![llength $hold_names]} {
  fail "no hold buffer (hold*) in [file tail $odb]"
}
puts "hold_trace: [llength $hold_names] hold buffers, $other_buffers other buffers"
foreach scene {slow fast} {
  set worst [lindex [find_timing_paths -path_delay min -scenes $scene -group_path_count 1] 0]
  if {$worst eq ""} {
    fail "no hold path at $scene"
  }
  puts [format "hold_trace: with the hold buffers, worst hold %.1f ps at %s" [get_property $worst slack] $scene]
}

# Take the hold buffers out by name. Without an argument the command takes
# out every buffer, the clock tree's too, so the count of the others is
# held to what it was.
remove_buffers {*}$hold_names
set left_hold 0
set left_other 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  if {[string match hold* [$inst getName]]} {
    incr left_hold
  } else {
    incr left_other
  }
}
if {$left_hold || $left_other != $other_buffers} {
  fail "removal left $left_hold hold buffers and $left_other of $other_buffers other buffers"
}
estimate_parasitics -placement
puts "hold_trace: took out [llength $hold_names] hold buffers; $left_other other buffers stay"

# Count the endpoints under the repair's margin in each corner. The margin
# is the flow's HOLD_SLACK_MARGIN.
set margin 5.0
set window 50.0
set limit 200000
set failing [dict create]
foreach scene {slow fast} {
  set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count $limit \
    -endpoint_path_count 1 -slack_max $margin]
  set names [lmap end $ends {get_full_name [$end pin]}]
  dict set failing $scene $names
  puts "hold_trace: [llength $names] endpoints under $margin ps at $scene"
}
set union [lsort -unique [concat [dict get $failing slow] [dict get $failing fast]]]
set slow_only [llength $union]
foreach name [dict get $failing fast] {
  incr slow_only -1
}
puts "hold_trace: [llength $union] endpoints under the margin in either corner, $slow_only at SS alone"

# Read every worst path at FF within the window before any other query,
# which frees the paths
set ends [find_timing_paths -path_delay min -scenes fast -group_path_count $limit \
  -endpoint_path_count 1 -slack_max $window]
if {[llength $ends] >= $limit} {
  fail "$limit paths or more within $window ps; the list is cut short"
}
if {![llength $ends]} {
  fail "no hold path within $window ps at FF"
}
set raw {}
foreach end $ends {
  set capture_path [$end target_clk_path]
  set capture_pins {}
  if {$capture_path ne "NULL" && $capture_path ne ""} {
    set capture_pins [lreverse [$capture_path pins]]
  }
  lappend raw [list [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
    [expr {[$end slack] * 1e12}] [expr {[$end target_clk_delay] * 1e12}] \
    [expr {[$end data_arrival_time] * 1e12}] [expr {[$end data_required_time] * 1e12}] \
    [expr {[$end margin] * 1e12}] [lreverse [[$end path] pins]] $capture_pins]
}
puts "hold_trace: read [llength $raw] worst paths at FF within $window ps"

# Index the instances by their timing names, which drop the database's
# escapes before brackets
set ::instances [dict create]
foreach inst [$block getInsts] {
  dict set ::instances [string map {\\ ""} [$inst getName]] $inst
}

proc find_instance {name} {
  if {![dict exists $::instances $name]} {
    fail "no instance $name"
  }
  return [dict get $::instances $name]
}

proc instance_of {pin} {
  if {[regexp {^(.*)/[^/]+$} $pin -> inst]} {
    return $inst
  }
  return ""
}

# Name the kind of an endpoint or startpoint pin
proc pin_kind {pin side} {
  set inst_name [instance_of $pin]
  if {$inst_name eq ""} {
    return [expr {$side eq "end" ? "output port" : "input port"}]
  }
  set master [[find_instance $inst_name] getMaster]
  set port [lindex [split $pin /] end]
  if {[$master isBlock]} {
    return SRAM
  }
  if {[string match ICG* [$master getName]]} {
    return "gate enable"
  }
  if {$side eq "start"} {
    return register
  }
  switch -- $port {
    D {return "register D"}
    SI {return "scan SI"}
    SE {return "scan SE"}
  }
  return other
}

# Name the clock cell at which two clock paths part
proc part_level {pin} {
  set inst_name [instance_of $pin]
  if {$inst_name eq ""} {
    return root
  }
  foreach {pattern level} {nsr_clock_leaf_* leaf nsr_clock_driver_* driver nsr_clock_tap_* tap
    nsr_clock_column_* column nsr_clock_trunk_* trunk nsr_clock_standin_* gate} {
    if {[string match $pattern $inst_name]} {
      return $level
    }
  }
  set master [[find_instance $inst_name] getMaster]
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  return buffer
}

proc location {inst_name} {
  set inst [find_instance $inst_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Trace each path's clocks: launch from the data path up to the start
# register's clock pin, capture from the target clock path. The launch
# arrival is the pin's earliest over both corners, which is FF's. The hold
# uncertainty is the constraints' 8 ps, and what is left of the required
# time after it is the common path's pessimism removal.
set uncertainty 8.0
set rows {}
set clock_pins {}
foreach entry $raw {
  lassign $entry end_pin start_pin slack capture arrival required hold_time data_objects capture_objects
  set data_pins [lmap pin $data_objects {get_full_name $pin}]
  set capture_pins [lmap pin $capture_objects {get_full_name $pin}]
  set end_kind [pin_kind $end_pin end]
  set start_kind [pin_kind $start_pin start]
  set start_inst [instance_of $start_pin]
  set end_inst [instance_of $end_pin]
  set launch_pins {}
  if {$start_inst ne ""} {
    set index 0
    foreach pin $data_pins {
      if {[instance_of $pin] eq $start_inst} break
      incr index
    }
    if {$index == 0 || $index >= [llength $data_pins]} {
      fail "no launch clock path of $start_pin to $end_pin"
    }
    set launch_pins [lrange $data_pins 0 $index]
  }

  set launch NA
  set common_arrival NA
  set skew NA
  set crpr NA
  set data_delay NA
  set below NA
  set level NA
  set distance NA
  if {[llength $launch_pins] && [llength $capture_pins]} {
    set launch_clock [lindex $data_objects [expr {[llength $launch_pins] - 1}]]
    set launch [get_property $launch_clock arrival_min_rise]
    if {![string is double -strict $launch]} {
      fail "no clock arrival at [get_full_name $launch_clock]"
    }
    set skew [expr {$capture - $launch}]
    set crpr [expr {$capture + $uncertainty + $hold_time - $required}]
    if {$crpr < -0.1} {
      fail [format "%s: required time %.1f ps above capture, uncertainty and hold time" $end_pin [expr {-$crpr}]]
    }
    set data_delay [expr {$arrival - $launch}]
    set common 0
    foreach a $launch_pins b $capture_pins {
      if {$a ne $b} break
      incr common
    }
    if {$start_inst eq $end_inst} {
      set below 0
      set level self
      set common_arrival $launch
    } else {
      set level [part_level [lindex $capture_pins [expr {$common - 1}]]]
      set common_arrival [get_property [lindex $capture_objects [expr {$common - 1}]] arrival_min_rise]
      set cells [lsort -unique [lmap pin [lrange $capture_pins $common end] {instance_of $pin}]]
      set below [expr {[llength $cells] - 1}]
    }
    if {$end_inst ne ""} {
      lassign [location $start_inst] x0 y0
      lassign [location $end_inst] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  if {$skew ne "NA"} {
    lappend clock_pins [list [llength $rows] $launch_clock [lindex $capture_objects end]]
  }
  lappend rows [list $end_pin $end_kind $start_pin $start_kind $slack $launch $capture $skew $crpr \
    $data_delay $below $level $distance [lindex $launch_pins end-1] [lindex $capture_pins end-1] $common_arrival]
}

# Time the clocks again without the derates, for the skew that the tree
# itself gives at FF between the same two clock pins
unset_timing_derate
foreach entry $clock_pins {
  lassign $entry index launch_clock capture_clock
  set nominal [expr {[get_property $capture_clock arrival_min_rise] - [get_property $launch_clock arrival_min_rise]}]
  lset rows $index [concat [lindex $rows $index] $nominal]
}
set rows [lmap row $rows {
  if {[llength $row] == 17} {
    set row
  } else {
    concat $row NA
  }
}]
puts "hold_trace: timed [llength $clock_pins] launch and capture clock pins again without derates"

proc field_text {value} {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    return [format %.1f $value]
  }
  return $value
}

# Write the table
file mkdir [file dirname $::env(HOLD_TRACE_TABLE)]
set handle [open $::env(HOLD_TRACE_TABLE) w]
puts $handle "# endpoint|endpoint_kind|startpoint|startpoint_kind|slack_ps|launch_ps|capture_ps|skew_ps|crpr_ps|data_ps|cells_below_part|part_level|distance_um|launch_leaf_pin|capture_leaf_pin|part_arrival_ps|nominal_skew_ps"
puts $handle "# Written by scripts/hold_trace.tcl: [file tail $odb] without its hold buffers, FF, placement parasitics"
foreach row $rows {
  puts $handle [join [lmap value $row {field_text $value}] |]
}
close $handle
puts "hold_trace: wrote [llength $rows] paths to $::env(HOLD_TRACE_TABLE)"

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc spread {values} {
  if {![llength $values]} {
    return "-"
  }
  return [format "%.1f/%.1f/%.1f" [percentile $values 0.1] [percentile $values 0.5] [percentile $values 0.9]]
}

# Sum the endpoints under the margin by kind. The skew less pessimism
# removal is what the check sees; the nominal skew is the tree's own.
set kinds {"register D" "scan SI" SRAM "gate enable" "scan SE" "output port" other}
puts "hold_trace: endpoints under $margin ps at FF by kind, with 10th/50th/90th percentiles in ps of the register and SRAM paths"
puts [format "hold_trace: %-12s %6s %8s %7s %9s %-17s %-17s %-17s %-17s %s" kind count need_ps reg_reg \
  same_leaf skew_less_crpr nominal_skew parting_ps data_ps "cells below the parting point 0/1/2/3/4+; distance um 50th"]
foreach kind [concat $kinds all] {
  set count 0
  set need 0.0
  set effective {}
  set nominals {}
  set partings {}
  set delays {}
  set distances {}
  set depth {0 0 0 0 0}
  foreach row $rows {
    lassign $row end_pin end_kind start_pin start_kind slack launch capture skew crpr data_delay below
    if {$slack >= $margin || ($kind ne "all" && $end_kind ne $kind)} continue
    incr count
    set need [expr {$need + $margin - $slack}]
    if {$skew eq "NA"} continue
    lappend effective [expr {$skew - $crpr}]
    lappend nominals [lindex $row 16]
    lappend partings [lindex $row 15]
    lappend delays $data_delay
    if {[lindex $row 12] ne "NA"} {
      lappend distances [lindex $row 12]
    }
    set bin [expr {min($below, 4)}]
    lset depth $bin [expr {[lindex $depth $bin] + 1}]
  }
  if {!$count} continue
  puts [format "hold_trace: %-12s %6d %8.0f %7d %9d %-17s %-17s %-17s %-17s %s; %s" $kind $count $need \
    [llength $effective] [lindex $depth 0] [spread $effective] [spread $nominals] [spread $partings] \
    [spread $delays] [join $depth /] [expr {[llength $distances] ? [format %.1f [percentile $distances 0.5]] : "-"}]]
}

# Sum by startpoint kind and by the level at which the clocks part
foreach {column title} {3 "startpoint kind" 11 "parting level"} {
  set counts [dict create]
  foreach row $rows {
    if {[lindex $row 4] < $margin} {
      dict incr counts [lindex $row $column]
    }
  }
  puts "hold_trace: endpoints under $margin ps at FF by $title: [join [lmap {name count} [lsort -stride 2 -index 0 $counts] {format "%s %d" $name $count}] {, }]"
}

if {![info exists ::env(HOLD_TRACE_COMPARE)] || $::env(HOLD_TRACE_COMPARE) eq ""} {
  exit 0
}

# Compare with another build's table, endpoint by endpoint
set other_table $::env(HOLD_TRACE_COMPARE)
if {![file exists $other_table]} {
  fail "no table $other_table"
}
set other [dict create]
set handle [open $other_table]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match #* $line]} continue
  set fields [split $line |]
  dict set other [lindex $fields 0] $fields
}
close $handle
if {![dict size $other]} {
  fail "no path in $other_table"
}
puts "hold_trace: compared with [dict size $other] paths of $other_table"

# Endpoints under the margin here, by what they were there: under it too,
# within the window, or beyond it. For those within the window and with the
# same startpoint, the change in slack splits into the change in skew less
# pessimism removal and the change in data delay.
puts "hold_trace: endpoints under $margin ps here: under it there too, within $window ps there, beyond it; for the second group with the same startpoint, 10th/50th/90th percentile of the change in ps"
puts [format "hold_trace: %-12s %6s %6s %6s %6s %-19s %-19s %-19s %-19s" kind both within beyond same_start slack_change \
  skew_less_crpr_change nominal_skew_change data_change]
foreach kind [concat $kinds all] {
  set both 0
  set within 0
  set beyond 0
  set same_start 0
  set slack_change {}
  set skew_change {}
  set nominal_change {}
  set data_change {}
  foreach row $rows {
    lassign $row end_pin end_kind start_pin start_kind slack launch capture skew crpr data_delay
    if {$slack >= $margin || ($kind ne "all" && $end_kind ne $kind)} continue
    if {![dict exists $other $end_pin]} {
      incr beyond
      continue
    }
    set there [dict get $other $end_pin]
    if {[lindex $there 4] < $margin} {
      incr both
      continue
    }
    incr within
    if {[lindex $there 2] ne $start_pin || $skew eq "NA" || [lindex $there 7] eq "NA"} continue
    incr same_start
    lappend slack_change [expr {$slack - [lindex $there 4]}]
    lappend skew_change [expr {($skew - $crpr) - ([lindex $there 7] - [lindex $there 8])}]
    lappend nominal_change [expr {[lindex $row 16] - [lindex $there 16]}]
    lappend data_change [expr {$data_delay - [lindex $there 9]}]
  }
  if {!($both + $within + $beyond)} continue
  puts [format "hold_trace: %-12s %6d %6d %6d %6d %-19s %-19s %-19s %-19s" $kind $both $within $beyond $same_start \
    [spread $slack_change] [spread $skew_change] [spread $nominal_change] [spread $data_change]]
}

# Compare the skew of the register paths in both tables with the same
# startpoint, whatever their slack
puts "hold_trace: register paths in both tables with the same startpoint: skew less crpr, 10th/50th/90th percentile here and there, and how many are below -1 ps or under the margin"
foreach kind {"register D" "scan SI" SRAM} {
  set here {}
  set there_values {}
  set negative {0 0}
  set under {0 0}
  foreach row $rows {
    lassign $row end_pin end_kind start_pin start_kind slack launch capture skew crpr
    if {$end_kind ne $kind || $skew eq "NA" || ![dict exists $other $end_pin]} continue
    set there [dict get $other $end_pin]
    if {[lindex $there 2] ne $start_pin || [lindex $there 7] eq "NA"} continue
    set pair [list [expr {$skew - $crpr}] [expr {[lindex $there 7] - [lindex $there 8]}]]
    lappend here [lindex $pair 0]
    lappend there_values [lindex $pair 1]
    foreach i {0 1} value $pair other_slack [list $slack [lindex $there 4]] {
      if {$value < -1.0} {
        lset negative $i [expr {[lindex $negative $i] + 1}]
      }
      if {$other_slack < $margin} {
        lset under $i [expr {[lindex $under $i] + 1}]
      }
    }
  }
  if {![llength $here]} continue
  puts [format "hold_trace:   %-10s %5d paths; here %-17s below -1 ps %4d, under %4d; there %-17s below -1 ps %4d, under %4d" \
    $kind [llength $here] [spread $here] [lindex $negative 0] [lindex $under 0] [spread $there_values] \
    [lindex $negative 1] [lindex $under 1]]
}

# Group the register paths under the margin here and not there by launching
# unit, capturing unit and the level at which their clocks part here
set groups [dict create]
foreach row $rows {
  lassign $row end_pin end_kind start_pin start_kind slack launch capture skew crpr
  if {$slack >= $margin || $start_kind ne "register" || $skew eq "NA"} continue
  if {[dict exists $other $end_pin] && [lindex [dict get $other $end_pin] 4] < $margin} continue
  set key [list [lindex [split $start_pin .] 0] [lindex [split $end_pin .] 0] $end_kind [lindex $row 11]]
  set there_effective {}
  set there_parting {}
  if {[dict exists $other $end_pin]} {
    set there [dict get $other $end_pin]
    if {[lindex $there 2] eq $start_pin && [lindex $there 7] ne "NA"} {
      set there_effective [expr {[lindex $there 7] - [lindex $there 8]}]
      set there_parting [lindex $there 15]
    }
  }
  dict lappend groups $key [list [expr {$skew - $crpr}] [lindex $row 15] $there_effective $there_parting]
}
puts "hold_trace: register paths under $margin ps here only, by launching unit, capturing unit, endpoint kind and parting level here; 50th percentiles in ps here and there (same startpoint)"
set order [lsort -integer -decreasing -index 1 [lmap key [dict keys $groups] {list $key [llength [dict get $groups $key]]}]]
foreach entry [lrange $order 0 11] {
  lassign $entry key count
  set paths [dict get $groups $key]
  set there_effective [lsearch -all -inline -not -exact [lmap path $paths {lindex $path 2}] {}]
  set there_parting [lsearch -all -inline -not -exact [lmap path $paths {lindex $path 3}] {}]
  puts [format "hold_trace:   %-14s -> %-14s %-10s parting at %-7s %5d paths; skew less crpr %5.1f here, %s there; parting %5.1f here, %s there" \
    {*}$key $count [percentile [lmap path $paths {lindex $path 0}] 0.5] \
    [expr {[llength $there_effective] ? [format %.1f [percentile $there_effective 0.5]] : "-"}] \
    [percentile [lmap path $paths {lindex $path 1}] 0.5] \
    [expr {[llength $there_parting] ? [format %.1f [percentile $there_parting 0.5]] : "-"}]]
}

# Show the register-to-register paths that fail here by the most and passed
# there, with both builds' clocks
set examples {}
foreach row $rows {
  lassign $row end_pin end_kind start_pin start_kind slack launch capture skew
  if {$slack >= $margin || $start_kind ne "register" || $end_kind ni {"register D" "scan SI"}} continue
  if {![dict exists $other $end_pin]} continue
  set there [dict get $other $end_pin]
  if {[lindex $there 4] < $margin || [lindex $there 2] ne $start_pin} continue
  lappend examples [list $slack $row $there]
}
foreach example [lrange [lsort -real -index 0 $examples] 0 5] {
  lassign $example slack row there
  puts [format "hold_trace: example %s -> %s (%s)" [lindex $row 2] [lindex $row 0] [lindex $row 1]]
  foreach label {here there} fields [list $row $there] {
    puts [format "hold_trace:   %-5s slack %6.1f, launch %6.1f, capture %6.1f, skew %5.1f, crpr %4.1f, nominal skew %5.1f, data %5.1f, parting at %s ps (%s, %s cells above the capture), %s um apart; leaves %s, %s" \
      $label [lindex $fields 4] [lindex $fields 5] [lindex $fields 6] [lindex $fields 7] [lindex $fields 8] \
      [lindex $fields 16] [lindex $fields 9] [field_text [lindex $fields 15]] [lindex $fields 11] [lindex $fields 10] \
      [field_text [lindex $fields 12]] [lindex $fields 13] [lindex $fields 14]]
  }
}
