# Clock network geometry for the clock picture

# Writes CLOCK_DUMP: the die, the SRAMs, and one line from each clock
# driver to each of its loads, labelled with the driver's level.

read_db $::env(CLOCK_DUMP_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set handle [open $::env(CLOCK_DUMP) w]

proc um {value} {
  return [format %.2f [expr {$value / $::dbu}]]
}

proc point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

# Level of a clock driver from its name and cell
proc level {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  if {[regexp {^nsr_clock_(trunk|column|tap|standin|driver|leaf)_} $name -> level]} {
    return [expr {$level eq "standin" ? "gate" : $level}]
  }
  return buffer
}

set die [$block getDieArea]
puts $handle "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}

set port [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk [[$block findBTerm clk] getNet]
set queue [list [list $clk port [um [expr {([$port xMin] + [$port xMax]) / 2}]] [um [$port yMax]]]]
set seen {}
set edges 0
while {[llength $queue]} {
  lassign [lindex $queue 0] net level x y
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [point $iterm] load_x load_y
    puts $handle "edge $level $x $y $load_x $load_y"
    incr edges
    set inst [$iterm getInst]
    if {![regexp {^(BUF|ICG|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [point $output] out_x out_y
    lappend queue [list [$output getNet] [level $inst] $out_x $out_y]
  }
}
close $handle
puts "clock_dump: $edges edges from [dict size $seen] clock nets to $::env(CLOCK_DUMP)"
