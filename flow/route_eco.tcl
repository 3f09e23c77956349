# Routed ECO by threshold-voltage swaps
#
# Reads 5_route.odb and the SPEF that flow/route_eco_rc.tcl extracted from
# it into each corner (as the final report does), and mends the last setup
# misses at SS, hold misses at FF and SS, port registers clocked more than
# NSR_ECO_PORT_CLOCK_PS from the mean arrival, and slew and capacitance
# misses, by swapping cells between the L, R and SL flavours of the same
# cell. The flavours share footprint and pins, so no cell moves and no
# wire changes: the database is written back in place and the final stage
# writes the netlist and GDS from it. A swap stands only if it improves
# what it was made for and leaves the worst setup and hold slack at or
# above their targets (0 for setup, NSR_ECO_HOLD_PS for hold) or where they
# were. A database that needs nothing is left unchanged.
#
# Two earlier versions repaired with buffers and routed the changed nets
# again: on run 005, and on run 007 with every unchanged cell locked, the
# detailed router reached about 625,000 markers 30 to 40% into its first
# pass, having read the guides of every net, and was stopped.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(NSR_ROOT)/flow/route_figures.tcl

set_propagated_clock [all_clocks]

# Load the clock-arrival helpers that the constraints use. Reading the
# constraints again would move the port budgets to a reference register
# chosen with both corners loaded: on run 009 that took FF hold at the
# history inputs from +3.1 ps, as sign-off found it, to +0.4 ps.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

set report $::env(REPORTS_DIR)/5_eco_figures.txt
file delete $report
set hold_target $::env(NSR_ECO_HOLD_PS)

# The SPEF of flow/route_eco_rc.tcl, from a session of its own
set spef $::env(RESULTS_DIR)/5_eco.spef
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
nsr_report_figures $report "routed, extracted, before the ECO"

# Worst slack in ps of a side (max or min) at a scene
proc nsr_worst {side scene} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The same cell in another flavour, or "" where there is none
# Swap a cell's master. A clock cell of the structure is marked against
# repair, so lift its mark for the swap and set it again.
proc nsr_replace_cell {inst lib_cell} {
  set db_inst [sta::sta_to_db_inst $inst]
  set marked [$db_inst isDoNotTouch]
  $db_inst setDoNotTouch 0
  replace_cell $inst $lib_cell
  $db_inst setDoNotTouch $marked
}

proc nsr_flavour {master_name step} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base vt]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name "${base}_ASAP7_75t_[lindex $order $index]"
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# Worst slack in ps at one endpoint pin
proc nsr_endpoint_slack {pin side scene} {
  set worst 1e9
  foreach path [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Swap cells on the worst path to each endpoint under target. step +1 is a
# slower flavour (hold), -1 a faster one (setup). A swap renews the timing
# and frees the timer's path objects, so each path is read into names
# before anything changes.
proc nsr_swap_paths {side scene target step other_side other_scene other_target} {
  set swaps 0
  set endpoints [lmap path [find_timing_paths -path_delay $side -scenes $scene -slack_max $target \
    -group_path_count 1000 -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
  foreach endpoint_name $endpoints {
    set endpoint [get_pins $endpoint_name]
    set path [lindex [find_timing_paths -to $endpoint -path_delay $side -scenes $scene -group_path_count 1] 0]
    set slack [get_property $path slack]
    if {$slack >= $target} continue
    set start_name [get_full_name [get_property $path startpoint]]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    foreach cell_name $cells {
      set inst [get_cells $cell_name]
      set master [get_property $inst ref_name]
      set flavour [nsr_flavour $master $step]
      if {$flavour eq ""} continue
      set other_before [nsr_worst $other_side $other_scene]
      nsr_replace_cell $inst [lindex [get_lib_cells */$flavour] 0]
      set now [nsr_endpoint_slack $endpoint $side $scene]
      set other_now [nsr_worst $other_side $other_scene]
      if {$now > $slack && $other_now >= min($other_target, $other_before)} {
        utl::info FLW 984 [format "%s: %s to %s, %s slack at %s %.1f to %.1f ps" $cell_name \
          $master $flavour [expr {$side eq "max" ? "setup" : "hold"}] $endpoint_name $slack $now]
        set slack $now
        incr swaps
        if {$slack >= $target} break
      } else {
        nsr_replace_cell $inst [lindex [get_lib_cells */$master] 0]
      }
    }
    # Delay the launching register's clock, leaf first, where its data
    # path has no slower flavour left. Run 014's routed build kept a scan
    # link from u_egress into u_conv_array at -2.0 ps at FF that way,
    # launched from a register already in R.
    if {$side eq "min" && $slack < $target && [get_pins -quiet $start_name] ne ""} {
      foreach cell_name [nsr_clock_path_cells $start_name] {
        set inst [get_cells $cell_name]
        set master [get_property $inst ref_name]
        set flavour [nsr_flavour $master 1]
        if {$flavour eq ""} continue
        set before [nsr_timing_now]
        nsr_replace_cell $inst [lindex [get_lib_cells */$flavour] 0]
        set now [nsr_endpoint_slack $endpoint $side $scene]
        if {$now > $slack && [nsr_timing_holds $before]} {
          utl::info FLW 1012 [format "%s: %s to %s above %s, hold slack at %s %.1f to %.1f ps" $cell_name \
            $master $flavour $start_name $endpoint_name $slack $now]
          set slack $now
          incr swaps
          if {$slack >= $target} break
        } else {
          nsr_replace_cell $inst [lindex [get_lib_cells */$master] 0]
        }
      }
    }
    if {$slack < $target} {
      utl::warn FLW 985 [format "%s slack at %s stays at %.1f ps." \
        [expr {$side eq "max" ? "Setup" : "Hold"}] $endpoint_name $slack]
    }
  }
  return $swaps
}

# Timing still within its targets, or no worse than it was
proc nsr_timing_holds {before} {
  set hold_target $::env(NSR_ECO_HOLD_PS)
  if {[nsr_worst max slow] < min(0, [dict get $before "slow max"])} {
    return 0
  }
  foreach scene {slow fast} {
    if {[nsr_worst min $scene] < min($hold_target, [dict get $before "$scene min"])} {
      return 0
    }
  }
  return 1
}

proc nsr_timing_now {} {
  set now [dict create]
  foreach scene {slow fast} {
    foreach side {max min} {
      dict set now "$scene $side" [nsr_worst $side $scene]
    }
  }
  return $now
}

# Clock cells above a register, the leaf driver first, up to five
proc nsr_clock_path_cells {pin_name} {
  set cells {}
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  for {set level 0} {$level < 5} {incr level} {
    set net [$iterm getNet]
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells [$inst getName]
    set iterm "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set iterm $input
      }
    }
    if {$iterm eq "NULL"} break
  }
  return $cells
}

# Bring each port register within NSR_ECO_PORT_CLOCK_PS of the mean clock
# arrival at the slow corner by a slower flavour above an early one and a
# faster flavour above a late one. A swap stands only if its register
# comes nearer the mean, no other port register leaves the limit, and
# timing holds.
proc nsr_swap_port_clocks {port_pins} {
  set limit $::env(NSR_ECO_PORT_CLOCK_PS)
  set swaps 0
  lassign [nsr_port_clock_offsets $port_pins] slow mean offsets
  nsr_report_port_clocks "routed, before the ECO's clock swaps" $offsets $slow $mean
  dict for {pin_name offset} $offsets {
    if {abs($offset) <= $limit} continue
    set step [expr {$offset < 0 ? 1 : -1}]
    foreach cell_name [nsr_clock_path_cells $pin_name] {
      lassign [nsr_port_clock_offsets $port_pins] slow mean offsets
      set offset [dict get $offsets $pin_name]
      if {abs($offset) <= $limit} break
      set inst [get_cells $cell_name]
      set master [get_property $inst ref_name]
      set flavour [nsr_flavour $master $step]
      if {$flavour eq ""} continue
      set before [nsr_timing_now]
      nsr_replace_cell $inst [lindex [get_lib_cells */$flavour] 0]
      lassign [nsr_port_clock_offsets $port_pins] slow mean after
      set others_ok 1
      dict for {other value} $after {
        if {$other ne $pin_name && abs($value) > max($limit, abs([dict get $offsets $other]))} {
          set others_ok 0
        }
      }
      if {abs([dict get $after $pin_name]) < abs($offset) && $others_ok && [nsr_timing_holds $before]} {
        utl::info FLW 987 [format "%s: %s to %s, port register %s from %+.1f to %+.1f ps of the mean" \
          $cell_name $master $flavour $pin_name $offset [dict get $after $pin_name]]
        incr swaps
      } else {
        nsr_replace_cell $inst [lindex [get_lib_cells */$master] 0]
      }
    }
  }
  lassign [nsr_port_clock_offsets $port_pins] slow mean offsets
  nsr_report_port_clocks "routed, after the ECO's clock swaps" $offsets $slow $mean
  foreach {pin_name offset} $offsets {
    if {abs($offset) > $limit} {
      utl::warn FLW 988 [format "Port register %s stays at %+.1f ps of the mean." $pin_name $offset]
    }
  }
  return $swaps
}

# Pins over their slew or capacitance limit at any corner: {pin slack ...}
proc nsr_electrical_misses {} {
  set misses [dict create]
  foreach kind {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -max_count 100000 -no_line_splits -digits 4
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> pin slack]} {
        if {![dict exists $misses $pin] || [dict get $misses $pin] > $slack} {
          dict set misses $pin $slack
        }
      }
    }
  }
  return $misses
}

# Drive each net with a slew or capacitance miss from a faster flavour of
# its driver. A swap stands only if the net's misses shrink and timing
# holds.
proc nsr_swap_electrical {} {
  set swaps 0
  set misses [nsr_electrical_misses]
  utl::info FLW 989 "Slew and capacitance misses before the ECO's swaps: [dict size $misses] pins"
  set drivers [dict create]
  dict for {pin_name slack} $misses {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} continue
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
  foreach cell_name [dict keys $drivers] {
    set inst [get_cells $cell_name]
    set master [get_property $inst ref_name]
    set flavour [nsr_flavour $master -1]
    if {$flavour eq ""} {
      utl::warn FLW 994 "$cell_name ($master) has no faster flavour."
      continue
    }
    set before [nsr_timing_now]
    set total [tcl::mathop::+ 0 {*}[dict values $misses]]
    nsr_replace_cell $inst [lindex [get_lib_cells */$flavour] 0]
    set after [nsr_electrical_misses]
    set total_after [tcl::mathop::+ 0 {*}[dict values $after]]
    if {$total_after > $total && [nsr_timing_holds $before]} {
      utl::info FLW 995 [format "%s: %s to %s, slew and capacitance misses %d to %d, total %.1f to %.1f ps or fF" \
        $cell_name $master $flavour [dict size $misses] [dict size $after] $total $total_after]
      set misses $after
      incr swaps
    } else {
      nsr_replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
  }
  foreach {pin_name slack} $misses {
    utl::warn FLW 992 "Slew or capacitance at $pin_name stays $slack over its limit."
  }
  return $swaps
}

# Append the ten nets with the least slew margin at each corner
proc nsr_report_slew_margin {report title} {
  set lines {}
  foreach scene {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_count 2000 -scenes $scene -no_line_splits -digits 1
    set text [sta::redirect_string_end]
    set seen [dict create]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} continue
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      set loads [expr {[llength [get_pins -of_objects [get_nets $net]]] - 1}]
      lappend lines [format "%-5s %-28s %5d %-28s %6s %6s %6s" $scene $net $loads $pin $limit $slew $slack]
      if {[dict size $seen] == 10} break
    }
    if {[dict size $seen] < 10} {
      utl::error FLW 993 "The slew report at $scene gave [dict size $seen] nets, not ten."
    }
  }
  sta::redirect_file_append_begin $report
  puts "== $title: ten nets with the least slew margin (ps)"
  puts [format "%-5s %-28s %5s %-28s %6s %6s %6s" corner net loads "worst pin" limit slew slack]
  puts [join $lines "\n"]
  sta::redirect_file_end
}

set before [nsr_timing_now]
dict for {key value} $before {
  lassign $key scene side
  utl::info FLW 970 [format "%s %s worst slack %.1f ps before the ECO" $scene \
    [expr {$side eq "max" ? "setup" : "hold"}] $value]
}

# Setup first, then hold at each corner, twice round
set swaps 0
if {[dict get $before "slow max"] < 0 || [dict get $before "fast min"] < $hold_target
    || [dict get $before "slow min"] < $hold_target} {
  for {set round 0} {$round < 2} {incr round} {
    incr swaps [nsr_swap_paths max slow 0 -1 min fast $hold_target]
    incr swaps [nsr_swap_paths min fast $hold_target 1 max slow 0]
    incr swaps [nsr_swap_paths min slow $hold_target 1 max slow 0]
  }
}

# Port registers to the mean clock arrival
source $::env(NSR_ROOT)/flow/port_clocks.tcl
set ::env(NSR_PORT_CLOCK_PS) $::env(NSR_ECO_PORT_CLOCK_PS)
incr swaps [nsr_swap_port_clocks [nsr_port_clock_pins]]

# Slew and capacitance
nsr_report_slew_margin $report "routed, extracted, before the ECO"
incr swaps [nsr_swap_electrical]
nsr_report_slew_margin $report "routed, extracted, after the ECO"

foreach scene {slow fast} {
  foreach side {max min} {
    utl::info FLW 970 [format "%s %s worst slack %.1f ps after the ECO" $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] [nsr_worst $side $scene]]
  }
}
nsr_report_figures $report "routed, extracted, after the ECO"
if {$swaps == 0} {
  utl::info FLW 972 "Nothing to change; 5_route.odb stays as it is."
  exit
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 974 "Wrote 5_route.odb after $swaps flavour swaps."
