# Clock structure of the strip
#
# Every sink sees the same stages: the trunk (an H-tree along the centre
# line), a column buffer, a tap, its clock gate (or a buffer that stands in
# for one), and a leaf buffer. nsr_build_clock_structure builds it on the
# placed netlist before the tree builder's step and leaves the trunk's
# root unconnected, so that the tree builder finds no sink on clk.
# nsr_connect_clock_root joins the root to clk afterwards, and
# nsr_size_clock_structure resizes taps, gates and leaves toward equal
# arrivals at SS on placement parasitics.

set ::nsr_clock_leaf_size 16
set ::nsr_clock_leaf_um 40
set ::nsr_clock_tap_size 12
set ::nsr_clock_tap_um 30
set ::nsr_clock_standin_size 128
set ::nsr_clock_columns 8
set ::nsr_clock_driver_um 60
if {![info exists ::nsr_clock_drivers]} {
  set ::nsr_clock_drivers [expr {[info exists ::env(NSR_CLOCK_DRIVERS)] && $::env(NSR_CLOCK_DRIVERS)}]
}

proc nsr_clock_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1001 "No master $name for the clock structure."
  }
  return $master
}

proc nsr_clock_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Split items {name x y} at the median of the longer side until each group
# has at most size items and a half-perimeter of at most um
proc nsr_clock_groups {items size um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && ($width + $height) <= $um * $dbu} {
    return [list $items]
  }
  if {[llength $items] < 2} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [nsr_clock_groups [lrange $sorted 0 [expr {$half - 1}]] $size $um] \
    [nsr_clock_groups [lrange $sorted $half end] $size $um]]
}

proc nsr_clock_centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {round($sum_x / double([llength $items]))}] [expr {round($sum_y / double([llength $items]))}]]
}

# A clock cell of the structure at a point, with its output net
proc nsr_clock_cell {level master x y} {
  global nsr_clock_cells
  set block [ord::get_db_block]
  set index [llength [dict get $nsr_clock_cells $level]]
  set name nsr_clock_${level}_$index
  set inst [odb::dbInst_create $block [nsr_clock_master $master] $name]

  # Name the net apart from its cell, since a SPEF reader takes a node of a
  # net that shares a cell's name for a pin of that cell
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend nsr_clock_cells $level $inst
  return $inst
}

# Move sink pins onto the output net of a new cell placed at their centre
proc nsr_clock_drive {level master items} {
  lassign [nsr_clock_centre $items] x y
  set cell [nsr_clock_cell $level $master $x $y]
  set net [[$cell findITerm Y] getNet]
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $cell
}

proc nsr_clock_item {iterm} {
  return [concat [list $iterm] [nsr_clock_point $iterm]]
}

# Leaf buffers for the sinks of a gate's net, on that net or, with
# ::nsr_clock_drivers, behind driver buffers at their centre, so that every
# gate drives a light load. A gate whose leaves spread wider than
# ::nsr_clock_driver_um gets a driver for each group of them, because one
# driver's wire to its far leaves was the latest branch (run 013).
# Returns the centre.
proc nsr_clock_leaves {net sinks} {
  set leaves {}
  foreach group [nsr_clock_groups $sinks $::nsr_clock_leaf_size $::nsr_clock_leaf_um] {
    set leaf [nsr_clock_drive leaf BUFx12_ASAP7_75t_SL $group]
    lappend leaves [nsr_clock_item [$leaf findITerm A]]
  }
  if {$::nsr_clock_drivers} {
    set drivers {}
    foreach group [nsr_clock_groups $leaves 1000 $::nsr_clock_driver_um] {
      set driver [nsr_clock_drive driver BUFx12_ASAP7_75t_SL $group]
      lappend drivers [nsr_clock_item [$driver findITerm A]]
    }
    set leaves $drivers
  }
  foreach item $leaves {
    [lindex $item 0] connect $net
  }
  return [nsr_clock_centre $leaves]
}

proc nsr_build_clock_structure {} {
  global nsr_clock_cells nsr_clock_root nsr_clock_leaf_size nsr_clock_leaf_um nsr_clock_tap_size \
    nsr_clock_tap_um nsr_clock_standin_size nsr_clock_columns
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nsr_clock_cells [dict create trunk {} column {} tap {} gate {} standin {} driver {} leaf {}]
  set clk [[$block findBTerm clk] getNet]

  # Sinks on clk: gate clock pins and ungated registers
  set gates {}
  set ungated {}
  foreach iterm [$clk getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend ungated [nsr_clock_item $iterm]
    }
  }
  if {![llength $gates]} {
    utl::error FLW 1002 "clk drives no clock gate."
  }

  # Leaves behind each gate, and the gate at the centre of its leaves
  set gate_inputs {}
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [nsr_clock_item $iterm]
      }
    }
    if {![llength $sinks]} {
      utl::error FLW 1003 "Clock gate [$gate getName] drives no sink."
    }
    lassign [nsr_clock_leaves $net $sinks] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    dict lappend nsr_clock_cells gate $gate
    lappend gate_inputs [nsr_clock_item [$gate findITerm CLK]]
  }

  # Ungated registers behind stand-ins for a gate, then leaves
  foreach group [nsr_clock_groups $ungated $nsr_clock_standin_size 1e6] {
    set standin [nsr_clock_cell standin BUFx4f_ASAP7_75t_L {*}[nsr_clock_centre $group]]
    lassign [nsr_clock_leaves [[$standin findITerm Y] getNet] $group] x y
    $standin setLocation $x $y
    lappend gate_inputs [nsr_clock_item [$standin findITerm A]]
  }

  # Columns of the strip, each with taps for groups of gate clock pins
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set pitch [expr {([$core xMax] - $x0) / double($nsr_clock_columns)}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set by_column [dict create]
  foreach item $gate_inputs {
    set column [expr {min($nsr_clock_columns - 1, int(([lindex $item 1] - $x0) / $pitch))}]
    dict lappend by_column $column $item
  }
  set column_inputs {}
  for {set column 0} {$column < $nsr_clock_columns} {incr column} {
    set x [expr {round($x0 + ($column + 0.5) * $pitch)}]
    set cell [nsr_clock_cell column BUFx16f_ASAP7_75t_SL $x $centre_y]
    set net [[$cell findITerm Y] getNet]
    if {[dict exists $by_column $column]} {
      foreach group [nsr_clock_groups [dict get $by_column $column] $nsr_clock_tap_size $nsr_clock_tap_um] {
        set tap [nsr_clock_drive tap BUFx12_ASAP7_75t_SL $group]
        [$tap findITerm A] connect $net
      }
    }
    lappend column_inputs [nsr_clock_item [$cell findITerm A]]
  }

  # Trunk: a buffer at the centre of each half drives that half's columns,
  # and one at the strip's centre drives both halves
  set halves {}
  set half [expr {[llength $column_inputs] / 2}]
  foreach group [list [lrange $column_inputs 0 [expr {$half - 1}]] [lrange $column_inputs $half end]] {
    set x [expr {round(([lindex $group 0 1] + [lindex $group end 1]) / 2.0)}]
    set cell [nsr_clock_cell trunk BUFx24_ASAP7_75t_SL $x $centre_y]
    set net [[$cell findITerm Y] getNet]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend halves [nsr_clock_item [$cell findITerm A]]
  }
  set x [expr {round(([lindex $halves 0 1] + [lindex $halves 1 1]) / 2.0)}]
  set cell [nsr_clock_cell trunk BUFx24_ASAP7_75t_SL $x $centre_y]
  set net [[$cell findITerm Y] getNet]
  foreach item $halves {
    [lindex $item 0] connect $net
  }
  set centre [$cell findITerm A]

  # A buffer beside the pin drives the wire down to the centre, so that the
  # port's driver sees a short net
  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set cell [nsr_clock_cell trunk BUFx12_ASAP7_75t_SL $pin_x [expr {[$core yMax] - 2 * [[$cell getMaster] getHeight]}]]
  $centre connect [[$cell findITerm Y] getNet]
  set level [list [nsr_clock_item [$cell findITerm A]]]
  set nsr_clock_root [[lindex $level 0 0] getInst]

  set counts [lmap level {trunk column tap gate standin driver leaf} {format "%d %s" [llength [dict get $nsr_clock_cells $level]] $level}]
  utl::info FLW 1004 "Built the clock structure: [join $counts {, }]; [llength [$clk getITerms]] sinks left on clk."
}

proc nsr_connect_clock_root {} {
  global nsr_clock_root
  set clk [[[ord::get_db_block] findBTerm clk] getNet]
  [$nsr_clock_root findITerm A] connect $clk
  utl::info FLW 1005 "Joined [$nsr_clock_root getName] to clk."
}

# Loads of a structure cell: the input pins on its output net
proc nsr_clock_loads {inst} {
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  return [get_pins -of_objects [get_nets [[$output getNet] getName]] -filter "direction==input"]
}

proc nsr_clock_input {inst} {
  set name [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set iterm [$inst findITerm $name]
  foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction==input"] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} {
      return $pin
    }
  }
  utl::error FLW 1009 "No timing pin for [$inst getName]/$name."
}

# Mean late arrival and worst slew in ps at a cell's loads
proc nsr_clock_measure {pins} {
  set arrivals {}
  set slew 0.0
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $slew]
}

# {arrival master slew} at a cell's loads for each candidate of its kind.
# A swap drops the placement parasitics of the net that drives the cell,
# so that net is estimated again after each swap.
proc nsr_clock_options {inst candidates slew_limit} {
  set original [$inst getMaster]
  set input_net [get_nets -of_objects [nsr_clock_input $inst]]
  set loads [nsr_clock_loads $inst]
  set all {}
  foreach name $candidates {
    if {[string range $name 0 2] ne [string range [$original getName] 0 2]} continue
    if {![$inst swapMaster [nsr_clock_master $name]]} continue
    est::estimate_parasitic_net $input_net
    lassign [nsr_clock_measure $loads] arrival slew
    lappend all [list $arrival $name $slew]
  }
  $inst swapMaster $original
  est::estimate_parasitic_net $input_net
  set fitting [lmap option $all {expr {[lindex $option 2] <= $slew_limit ? $option : [continue]}}]
  if {![llength $fitting]} {
    set fitting [list [lindex [lsort -real -index 2 $all] 0]]
  }
  return $fitting
}

proc nsr_clock_choose {options target} {
  return [lindex [lsort -real -index 0 [lmap option $options {
    list [expr {abs([lindex $option 0] - $target)}] [lindex $option 1] [lindex $option 0]
  }]] 0]
}

# Each cell of a level takes the candidate whose arrival at its loads lies
# nearest a common target, within a slew limit at its loads, or else the
# one with the least slew. The target is the latest of the cells' earliest
# arrivals, leaving out cells more than spread ps later than the median of
# those; a fixed target may be given instead.
proc nsr_clock_size_level {cells candidates slew_limit spread {fixed ""}} {
  estimate_parasitics -placement
  set options [dict create]
  set earliest {}
  foreach inst $cells {
    set fitting [nsr_clock_options $inst $candidates $slew_limit]
    dict set options $inst $fitting
    lappend earliest [tcl::mathfunc::min {*}[lmap option $fitting {lindex $option 0}]]
  }
  set median [lindex [lsort -real $earliest] [expr {[llength $earliest] / 2}]]
  set target [tcl::mathfunc::max {*}[lmap value $earliest {expr {$value <= $median + $spread ? $value : $median}}]]
  if {$fixed ne ""} {
    set target $fixed
  }
  set ::nsr_clock_arrivals [dict create]
  set late 0
  dict for {inst fitting} $options {
    lassign [nsr_clock_choose $fitting $target] distance name arrival
    $inst swapMaster [nsr_clock_master $name]
    est::estimate_parasitic_net [get_nets -of_objects [nsr_clock_input $inst]]
    dict set ::nsr_clock_arrivals $inst $arrival
    if {$arrival > $target + 1.0} {
      incr late
    }
  }
  estimate_parasitics -placement
  set arrivals [dict values $::nsr_clock_arrivals]
  return [list $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $late]
}

# Leaves more than tolerance ps from the median arrival at the sinks take
# the candidate that brings them nearest it
proc nsr_clock_trim_leaves {leaves candidates slew_limit tolerance} {
  estimate_parasitics -placement
  set current [dict create]
  foreach inst $leaves {
    dict set current $inst [lindex [nsr_clock_measure [nsr_clock_loads $inst]] 0]
  }
  set values [dict values $current]
  set target [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
  set moved 0
  dict for {inst arrival} $current {
    if {abs($arrival - $target) <= $tolerance} continue
    lassign [nsr_clock_choose [nsr_clock_options $inst $candidates $slew_limit] $target] distance name
    if {$name ne [[$inst getMaster] getName]} {
      $inst swapMaster [nsr_clock_master $name]
      est::estimate_parasitic_net [get_nets -of_objects [nsr_clock_input $inst]]
      incr moved
    }
  }
  estimate_parasitics -placement
  set values [lmap inst $leaves {lindex [nsr_clock_measure [nsr_clock_loads $inst]] 0}]
  return [list $target $moved [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc nsr_size_clock_structure {} {
  global nsr_clock_cells
  set buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx24_ASAP7_75t_SL}
  set gates {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_L
    ICGx8DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_SL}
  set standins {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  # The leaves' candidates load their driver alike (0.8 to 1.2 fF), so
  # trimming a leaf moves no other sink: a BUFx16f (2.3 fF) slowed the
  # driver above it by up to 50 ps (run 013)
  set leaves {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL}
  set gate_cells [concat [dict get $nsr_clock_cells gate] [dict get $nsr_clock_cells standin]]
  set passes [list \
      gate $gate_cells [concat $gates $standins] 120 \
      tap [dict get $nsr_clock_cells tap] $buffers 80 \
      column [dict get $nsr_clock_cells column] $buffers 80 \
      gate $gate_cells [concat $gates $standins] 120]
  if {$::nsr_clock_drivers} {
    # Behind a driver every gate sees one buffer's input, so the gates that
    # are light on the clock net suffice: ICGx8DC's input would load a tap
    # three times as much as the others
    set gates {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
      ICGx4_ASAP7_75t_SL}
    set drivers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
      BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
      BUFx24_ASAP7_75t_SL}
    set driver_cells [dict get $nsr_clock_cells driver]
    set passes [list \
        driver $driver_cells $drivers 100 \
        gate $gate_cells [concat $gates $standins] 120 \
        tap [dict get $nsr_clock_cells tap] $buffers 80 \
        column [dict get $nsr_clock_cells column] $buffers 80 \
        gate $gate_cells [concat $gates $standins] 120 \
        tap [dict get $nsr_clock_cells tap] $buffers 80 \
        driver $driver_cells $drivers 100]
  }
  foreach {level cells candidates slew_limit} $passes {
    lassign [nsr_clock_size_level $cells $candidates $slew_limit 25.0] target low high late
    utl::info FLW 1006 [format "Sized %d %s cells toward %.1f ps at their loads: %.1f to %.1f ps, %d later." \
      [llength $cells] $level $target $low $high $late]
  }

  # A gate whose own branches are slower than a tap by more than the tap's
  # delay spread takes its clock from its column instead of its tap
  set moved {}
  foreach inst [expr {$::nsr_clock_drivers ? {} : $gate_cells}] {
    set arrivals [lmap pin [nsr_clock_loads $inst] {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$mean <= $target + 8.0 && [tcl::mathfunc::max {*}$arrivals] <= $target + 15.0} continue
    set clock_pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set tap [[[$clock_pin getNet] getFirstOutput] getInst]
    set column_net [[$tap findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $column_net
    lappend moved $inst
  }
  if {[llength $moved]} {
    lassign [nsr_clock_size_level $moved [concat $gates $standins] 120 0 $target] target low high late
    utl::info FLW 1007 [format "Moved %d gates from their taps to their columns: %.1f to %.1f ps at their loads." \
      [llength $moved] $low $high]
  }

  # Leaves toward the median arrival at the sinks, twice, since a swap
  # hides the wire above the leaf until the parasitics are estimated again
  foreach round {1 2} {
    lassign [nsr_clock_trim_leaves [dict get $nsr_clock_cells leaf] $leaves 60 6.0] target moved low high
    utl::info FLW 1008 [format "Resized %d leaves toward %.1f ps at the sinks: %.1f to %.1f ps." $moved $target $low $high]
  }
}

# Mark every buffer and net of the structure, and the gates' nets, so that
# repair leaves them alone. The gates stay unmarked: a mark on a gate stops
# repair from buffering the data net into its enable (RSZ-3006), and the
# flow bars the gate cells from repair's own choices anyway. The routed ECO
# lifts the mark on a clock buffer that it swaps.
proc nsr_mark_clock_structure {} {
  set block [ord::get_db_block]
  set clk [[$block findBTerm clk] getNet]
  set nets [list $clk]
  set cells 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL" && ![[$output getNet] isDoNotTouch]} {
          if {[string match BUF* $master]} {
            foreach supply {VDD VSS} {
              if {[[$inst findITerm $supply] getNet] eq "NULL"} {
                utl::error FLW 1011 "Clock buffer [$inst getName] has no $supply net to keep under its mark."
              }
            }
            $inst setDoNotTouch 1
            incr cells
          }
          lappend nets [$output getNet]
        }
      }
    }
  }
  utl::info FLW 1010 "Marked $cells clock buffers and the clock nets against repair."
}
