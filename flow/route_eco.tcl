# Routed ECO on the detailed route with its fill
#
# NOT WORKING YET: on run 005 the detailed route below read guides for
# every net, not only the changed ones, and reached 625,860 markers at 40%
# of its first pass; it was stopped, and route-build leaves this stage out.

# Reads 5_route.odb and writes it back, changed only where needed:
# - each scan_out port that a gate drives directly gets a buffer at its pin,
#   like every other output;
# - each clock net that flow/clock_slew.tcl lists over the slew limit at
#   TT gets its SRAM clock gate moved next to the pin, or half of its sinks
#   behind a new buffer;
# - setup and hold are repaired at both corners on extracted parasitics,
#   if either misses.
# Then the changed cells are legalized, the changed nets routed again and
# the fill put back. A database that needs nothing is written unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(NSR_ROOT)/flow/route_figures.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_eco_figures.txt
file delete $report

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

# Worst setup and hold slack in ps at each corner
proc corner_slacks {} {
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

extract
nsr_report_figures $report "routed, extracted, before the ECO"
set missed 0
dict for {name slack} [corner_slacks] {
  utl::info FLW 970 [format "%s worst slack %.1f ps before the ECO" $name $slack]
  if {$slack < 0} {
    set missed 1
  }
}

# Ports that need a buffer
set unbuffered {}
for {set chain 0} {$chain < $::env(NSR_SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 971 "scan_out\[$chain\] has no driver."
  }
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend unbuffered [list $chain $net $driver]
  }
}

# Clock nets over the slew limit at TT, from flow/clock_slew.tcl
set slow_clocks {}
set handle [open $::env(FLOW_CLOCK_SLEW_NETS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  lappend slow_clocks $line
}
close $handle
utl::info FLW 976 "[llength $slow_clocks] clock nets over the slew limit at TT."

if {![llength $unbuffered] && !$missed && ![llength $slow_clocks]} {
  utl::info FLW 972 "Nothing to change; 5_route.odb stays as it is."
  exit
}

# Note each cell's place and each net's pin count, to find afterwards the
# nets whose wires no longer fit
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [llength [$net getITerms]]
  }
  return [list $cells $nets]
}

lassign [snapshot] cells_before nets_before
global_route -start_incremental

# Clock nets over the slew limit: move an SRAM's clock gate next to the
# SRAM's clock pin; split a buffer's sinks and give the half farther from
# it a buffer of its own at their centre
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach entry $slow_clocks {
  lassign $entry net_name driver_name master_name slew pin_name
  # The database escapes the brackets in names that the timer prints plain
  set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
  set driver [$block findInst [string map {[ \\[ ] \\]} $driver_name]]
  if {$net eq "NULL" || $driver eq "NULL"} {
    utl::error FLW 977 "Cannot find clock net $net_name or its driver $driver_name."
  }
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[string match ICG* $master_name] && [llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
    set sram [[lindex $sinks 0] getInst]
    lassign [[lindex $sinks 0] getAvgXY] ok pin_x pin_y
    set box [$sram getBBox]
    set halo [expr {int($::env(NSR_SRAM_GATE_GAP) * $dbu)}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set x [expr {[$box xMin] - $halo - [[$driver getMaster] getWidth]}]
    } else {
      set x [expr {[$box xMax] + $halo}]
    }
    $driver setLocation $x $pin_y
    $driver setPlacementStatus PLACED
    utl::info FLW 978 [format "Moved %s next to the clock pin of %s (%s ps at TT)." $driver_name [$sram getName] $slew]
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set ranked {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set centre [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]]
  # A BUFx12 from the original net to a new net that takes the far sinks
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] nsr_clock_split_$split]
  set new_net [odb::dbNet_create $block nsr_clock_split_$split]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach entry $far {
    set iterm [lindex $entry 3]
    $iterm disconnect
    $iterm connect $new_net
  }
  $buffer setLocation [expr {int([lindex $centre 0] * $dbu)}] [expr {int([lindex $centre 1] * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr split
  utl::info FLW 979 [format "Split %s: %d of %d sinks behind a new buffer at %.1f %.1f um (%s ps at TT)." \
    $net_name [llength $far] [llength $sinks] {*}$centre $slew]
}

remove_fillers

# Extract again after clock edits, so that the timer's parasitics match
# the netlist that the repair changes
if {[llength $slow_clocks]} {
  extract
}

# Repair on the extracted parasitics of the routed nets, before the port
# buffers change the netlist under them. Moved clock gates and new clock
# buffers shift arrivals, so repair then too. Run 005's first
# ECO repaired on placement estimates, which showed no hold miss, while the
# extracted parasitics gave -72.7 ps at SS and -53.8 ps at FF: the tree,
# balanced on M5 estimates, had delayed the ungated registers by nine
# buffers that the routed gated branches no longer needed.
if {$missed || [llength $slow_clocks]} {
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}


set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach entry $unbuffered {
  lassign $entry chain net driver
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  $driver disconnect
  $driver connect $gated
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 973 "Buffered scan_out\[$chain\] after [[$driver getInst] getName]."
}

global_connect

detailed_placement
check_placement -verbose

# Take the wires off every net with a new, moved or changed cell or a
# changed pin count, so that they are routed again
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    dict set dirty $name $net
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
utl::info FLW 975 "[dict size $dirty] nets changed, $unwired of them had wires."
# The detailed wires of the other nets fill the grid that incremental
# global routing sees, so it may report congestion that the detailed
# router then resolves
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract
nsr_report_figures $report "routed, extracted, after the ECO"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 974 "Wrote 5_route.odb after the ECO."
