# Scan chain stitching by location and clock gate

# Cut the strip into slices along x at equal flip-flop counts and run
# chain i through slice i from scan_in[i] to scan_out[i]. Inside a slice
# the chain walks through bands of rows from north to south, so it starts
# near its north pin and ends near its south pin. Each step goes to the
# nearest free flip-flop in the current band or the next one, and a step
# to a flip-flop on another clock net counts NSR_SCAN_GATE_PENALTY um more.
# In run 004, which snaked by position alone, 5,309 of the 9,720 links
# between flip-flops on different clock nets needed hold buffers after the
# tree, against 27 of the 3,758 links inside one clock net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(NSR_SCAN_CHAINS)
set band [expr {int(4.32 * $dbu)}]
set penalty [expr {int($::env(NSR_SCAN_GATE_PENALTY) * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    utl::error FLW 942 "Scan flip-flop [$inst getName] has no clock net."
  }
  lappend flops [list $x $y $inst [$clock getName]]
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 940 "Only $count scan flip-flops for $chains chains."
}
set flops [lsort -integer -index 0 $flops]

# Net of a port, made if the port has none
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$bterm getName]_port"]
    $bterm connect $net
  }
  return $net
}

# A new cell of the master at x y, kept inside the core, with its pins
# connected as the list of pin and net pairs says
proc new_cell {master_name name x y connections} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 1000))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 1000))}]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_buffer {name x y input output} {
  return [new_cell BUFx2_ASAP7_75t_R $name $x $y [list A $input Y $output]]
}

# The interface holds scan_out low in operation, so each chain leaves
# through an AND with scan_en, and then through a buffer at the port like
# every other output
proc new_gate {name x y input enable output} {
  return [new_cell AND2x2_ASAP7_75t_R $name $x $y [list A $input B $enable Y $output]]
}

# Remove the tie cell and any buffers that drove an output before
proc clear_driver {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input_net "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set input_net [$input getNet]
    }
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} break
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Order one slice: members are {x y inst clock}. Returns the instances in
# chain order and the number of links between different clock nets.
proc order_slice {members band penalty start_x start_y} {
  set bands [dict create]
  set index 0
  foreach member $members {
    set row_band [expr {-([lindex $member 1] / $band)}]
    dict lappend bands $row_band $index
    incr index
  }
  set keys [lsort -integer [dict keys $bands]]
  set cur_x $start_x
  set cur_y $start_y
  set cur_clock ""
  set order {}
  set across 0
  set first_band 0
  while 1 {
    while {$first_band < [llength $keys] && [llength [dict get $bands [lindex $keys $first_band]]] == 0} {
      incr first_band
    }
    if {$first_band >= [llength $keys]} break
    set best_distance -1
    foreach key [lrange $keys $first_band [expr {$first_band + 1}]] {
      foreach candidate [dict get $bands $key] {
        lassign [lindex $members $candidate] x y inst clock
        set distance [expr {abs($x - $cur_x) + abs($y - $cur_y)}]
        if {$cur_clock ne "" && $clock ne $cur_clock} {
          incr distance $penalty
        }
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set best $candidate
          set best_key $key
        }
      }
    }
    set list [dict get $bands $best_key]
    set at [lsearch -exact -integer $list $best]
    dict set bands $best_key [lreplace $list $at $at]
    lassign [lindex $members $best] cur_x cur_y inst clock
    if {$cur_clock ne "" && $clock ne $cur_clock} {
      incr across
    }
    set cur_clock $clock
    lappend order $inst
  }
  return [list $order $across]
}

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  utl::error FLW 943 "The scan_en port has no net."
}

set slices {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $chains}]
  set members [lrange $flops $start [expr {$end - 1}]]
  lappend slices [expr {[lindex $members 0 0] / double($dbu)}]
  set start $end

  # Walk the slice from the flip-flop nearest its scan_in pin
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set ordered [order_slice $members $band $penalty [$pin_box xMin] [$pin_box yMin]]
  set links_across [lindex $ordered 1]
  set ordered [lindex $ordered 0]

  # Enter from scan_in through a buffer at the pin
  set first [lindex $ordered 0]
  set chain_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  new_buffer "scan_in_buffer_$chain" [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $dbu}] [port_net $scan_in] $chain_net
  [$first findITerm SI] connect $chain_net

  # Link each QN to the next SI
  set previous $first
  foreach inst [lrange $ordered 1 end] {
    set net [[$previous findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$previous getName]_scan"]
      [$previous findITerm QN] connect $net
    }
    [$inst findITerm SI] connect $net
    set previous $inst
  }

  # Leave to scan_out through the gate and a buffer at the pin, in place of
  # its tie and the port buffer that the flow put there before
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    clear_driver $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $out_net
  set last_net [[$previous findITerm QN] getNet]
  if {$last_net eq "NULL"} {
    set last_net [odb::dbNet_create $block "[$previous getName]_scan"]
    [$previous findITerm QN] connect $last_net
  }
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  new_gate "scan_out_gate_$chain" [$pin_box xMin] [expr {[$pin_box yMax] + 3 * $dbu}] $last_net $scan_en_net $gate_net
  new_buffer "scan_out_buffer_$chain" [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}] $gate_net $out_net
  utl::info FLW 941 "Chain $chain: [llength $ordered] flip-flops from x [format %.2f [lindex $slices end]] um, $links_across links between clock nets"
}
lappend slices [expr {[lindex $flops end 0] / double($dbu)}]

# Record the slice boundaries for the pin-order generator
set handle [open $::env(REPORTS_DIR)/scan_slices.txt w]
puts $handle "# Scan slice boundaries in um, west to east, at equal flip-flop counts."
puts $handle "# Written by flow/scan_stitch.tcl after global placement."
puts $handle [join [lmap x $slices {format %.3f $x}]]
close $handle

# Connect the supplies of the new buffers and of the port buffers
global_connect
