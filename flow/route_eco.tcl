# Routed ECO by threshold-voltage swaps
#
# Reads 5_route.odb and the SPEF that flow/route_eco_rc.tcl extracted from
# it into each corner (as the final report does), and mends the last setup misses at SS and hold
# misses at FF by swapping cells on their paths between the L, R and SL
# flavours of the same cell. The flavours share footprint and pins, so no
# cell moves and no wire changes: the database is written back in place
# and the final stage writes the netlist and GDS from it. A swap stands
# only if it improves its endpoint and leaves the other corner's worst
# slack at or above its target (0 for setup, NSR_ECO_HOLD_PS for hold).
# A database that needs nothing is left unchanged.
#
# Two earlier versions repaired with buffers and routed the changed nets
# again: on run 005, and on run 007 with every unchanged cell locked, the
# detailed router reached about 625,000 markers 30 to 40% into its first
# pass, having read the guides of every net, and was stopped.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(NSR_ROOT)/flow/route_figures.tcl
set_propagated_clock [all_clocks]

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
      replace_cell $inst [lindex [get_lib_cells */$flavour] 0]
      set now [nsr_endpoint_slack $endpoint $side $scene]
      set other_now [nsr_worst $other_side $other_scene]
      if {$now > $slack && $other_now >= min($other_target, $other_before)} {
        utl::info FLW 984 [format "%s: %s to %s, %s slack at %s %.1f to %.1f ps" $cell_name \
          $master $flavour [expr {$side eq "max" ? "setup" : "hold"}] $endpoint_name $slack $now]
        set slack $now
        incr swaps
        if {$slack >= $target} break
      } else {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
      }
    }
    if {$slack < $target} {
      utl::warn FLW 985 [format "%s slack at %s stays at %.1f ps." \
        [expr {$side eq "max" ? "Setup" : "Hold"}] $endpoint_name $slack]
    }
  }
  return $swaps
}

set before [dict create]
foreach scene {slow fast} {
  foreach side {max min} {
    dict set before "$scene $side" [nsr_worst $side $scene]
    utl::info FLW 970 [format "%s %s worst slack %.1f ps before the ECO" $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] [dict get $before "$scene $side"]]
  }
}
if {[dict get $before "slow max"] >= 0 && [dict get $before "fast min"] >= $hold_target
    && [dict get $before "slow min"] >= $hold_target} {
  utl::info FLW 972 "Nothing to change; 5_route.odb stays as it is."
  exit
}

# Setup first, then hold at each corner, twice round
set swaps 0
for {set round 0} {$round < 2} {incr round} {
  incr swaps [nsr_swap_paths max slow 0 -1 min fast $hold_target]
  incr swaps [nsr_swap_paths min fast $hold_target 1 max slow 0]
  incr swaps [nsr_swap_paths min slow $hold_target 1 max slow 0]
}
foreach scene {slow fast} {
  foreach side {max min} {
    utl::info FLW 970 [format "%s %s worst slack %.1f ps after the ECO" $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] [nsr_worst $side $scene]]
  }
}
nsr_report_figures $report "routed, extracted, after the ECO"
if {$swaps == 0} {
  utl::info FLW 972 "No swap helped; 5_route.odb stays as it is."
  exit
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 974 "Wrote 5_route.odb after $swaps flavour swaps."
