# Routed ECO on the detailed route
#
# Reads 5_route.odb, times it at SS and FF on the SPEF that this session
# extracts and reads into each corner (as the final report does), and
# repairs what misses: slew and capacitance, setup, and hold with
# HOLD_SLACK_MARGIN to spare. Only new and resized cells may move: every
# other cell is locked around the legalization, so the routing of the
# untouched nets stays as it is. The nets of new, moved and resized cells
# lose their wires and are routed again by incremental global routing and
# the detailed router; the fill cells are taken out first and put back
# after. A database that needs nothing is left unchanged.
#
# Run 005's first ECO script legalized without locking, so the detailed
# placement moved cells all over the block and the detailed route faced
# 625,860 markers; it was stopped.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(NSR_ROOT)/flow/route_figures.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_eco_figures.txt
file delete $report

# Extract once and read the SPEF into each corner
proc nsr_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
}

# Worst setup and hold slack in ps at each corner, and slew and
# capacitance misses
proc nsr_misses {} {
  set found {}
  foreach scene {slow fast} {
    foreach side {max min} {
      set worst 1e9
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      dict set found "$scene [expr {$side eq "max" ? "setup" : "hold"}]" $worst
    }
  }
  return $found
}

nsr_extract 5_eco_before
nsr_report_figures $report "routed, extracted, before the ECO"
set missed 0
dict for {name slack} [nsr_misses] {
  utl::info FLW 970 [format "%s worst slack %.1f ps before the ECO" $name $slack]
  set margin [expr {[string match "* hold" $name] ? $::env(HOLD_SLACK_MARGIN) : 0}]
  if {$slack < $margin} {
    set missed 1
  }
}
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
utl::info FLW 971 "Slew misses $slew_misses, capacitance misses $cap_misses before the ECO."

if {!$missed && !$slew_misses && !$cap_misses} {
  utl::info FLW 972 "Nothing to change; 5_route.odb stays as it is."
  exit
}

# Each cell's place, orientation and master before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
if {$slew_misses || $cap_misses} {
  repair_design -verbose
}
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 3] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

# Take the wires off every net of a new, moved or resized cell
set dirty [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
set unwired 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 975 "$changed cells new, moved or resized; [dict size $dirty] nets to route again, $unwired of them had wires."

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

nsr_extract 5_eco_after
nsr_report_figures $report "routed, extracted, after the ECO"
dict for {name slack} [nsr_misses] {
  utl::info FLW 970 [format "%s worst slack %.1f ps after the ECO" $name $slack]
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 974 "Wrote 5_route.odb after the ECO."
