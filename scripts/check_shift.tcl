# Shift-mode clocks and scan-out paths
#
# Reads a placed or routed database with the kit's SS Liberty and a
# shift-mode SDC (CHECK_SDC), and fails unless clk reaches the clock pin of
# every edge-triggered register, the SRAMs among them, and every scan_out
# port has a timed setup and hold path from a register. The slacks that it
# prints are on placement parasitics, and it judges none of them. Sign-off times setup and hold only where a
# clock arrives, so a constraint that stops the clock at the clock gates
# leaves the gated registers and the chains that end on them untimed.

set odb $::env(CHECK_ODB)
set sdc $::env(CHECK_SDC)
foreach file [list $odb $sdc] {
  if {![file exists $file]} {
    puts "check_shift: FAIL no file $file"
    exit 1
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
source $::env(NSR_ROOT)/flow/corner_liberty.tcl
nsr_read_corner_liberty SS
read_db $odb
set ::clock_tree_built [regexp {^[4-6]_} [file tail $odb]]
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
estimate_parasitics -placement
puts "check_shift: [file tail $odb] with [file tail $sdc], SS, placement parasitics,\
  [expr {$::clock_tree_built ? "propagated" : "ideal"}] clock"

set failed 0

# Every edge-triggered register has clk at its clock pin: an arrival of
# clk on the pin's active edge, the edge of its clock-to-output arc, as the
# timer propagates it and as sign-off's mean arrival counts it. An arrival
# on the other edge alone does not count: a clock gate whose SE is held at
# 1 passes the falling edge and not the rising one. The clock network's
# own membership (sta::is_clock) and all_registers -clock ignore the arcs
# that case analysis disables, so neither serves.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}
proc clock_arrives {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    return 0
  }
  set paths [$vertex path_iterator $edge max]
  set found 0
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> clock] && $clock eq "clk"} {
      set found 1
      break
    }
  }
  $paths finish
  return $found
}
sta::worst_slack_cmd max
set total 0
set missing {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr total
  if {![clock_arrives $pin]} {
    lappend missing [get_full_name [$pin instance]]
  }
}
if {$total == 0} {
  puts "check_shift: FAIL the database has no edge-triggered register"
  exit 1
}
set reached [expr {$total - [llength $missing]}]
if {![llength $missing]} {
  puts "check_shift: PASS clk reaches $reached of $total registers (flip-flops and SRAMs)"
} else {
  set failed 1
  puts "check_shift: FAIL clk reaches $reached of $total registers (flip-flops and SRAMs); [llength $missing] have no clock,\
    among them [join [lrange [lsort $missing] 0 4] {, }]"
}

# Every scan_out port has a timed setup and hold path from a register
set ports [get_ports scan_out*]
if {[llength $ports] != 8} {
  puts "check_shift: FAIL [llength $ports] scan_out ports, not 8"
  exit 1
}
foreach port [lsort [lmap p $ports {get_full_name $p}]] {
  set line {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay] 0]
    if {$path eq ""} {
      lappend line "FAIL no timed $delay path"
      set failed 1
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set clock [get_property $path startpoint_clock]
    if {$clock eq "" || [get_full_name $clock] ne "clk"} {
      lappend line "FAIL $delay path from $start with no clock"
      set failed 1
      continue
    }
    lappend line [format "%s slack %.1f ps from %s" $delay [get_property $path slack] $start]
  }
  puts "check_shift: $port [join $line {; }]"
}
if {$failed} {
  puts "check_shift: FAIL"
  exit 1
}
puts "check_shift: PASS"
