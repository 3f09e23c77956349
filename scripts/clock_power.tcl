# Clock network figures of a placed or routed database at TT

# Times CLOCK_POWER_ODB at TT on placement parasitics, with clock wires as
# the flow estimates them, and prints the clock network's cells, the hold
# buffers, the worst clock-pin slew and the power of the clock group at the
# clock's own activity.
# Both structures are measured the same way, so the figures compare them;
# they are not the sign-off's power on the workload.

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
source $::env(NSR_ROOT)/flow/corner_liberty.tcl
nsr_read_corner_liberty TT
read_db $::env(CLOCK_POWER_ODB)
set ::env(PLATFORM_DIR) $platform
source $::env(NSR_ROOT)/flow/cts_wire_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(NSR_ROOT)/constraints/londrina_nsr_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Cells of the clock network, found from the clock port
set block [ord::get_db_block]
set nets [list [[$block findBTerm clk] getNet]]
set seen {}
set cells [dict create]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG|INV|CKINV|HB)} $master]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    dict incr cells [regsub {_ASAP7_75t_.*} $master ""]
    lappend nets [$output getNet]
  }
}
set hold 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold
  }
}
puts "clock_power: [file tail $::env(CLOCK_POWER_ODB)], TT, placement parasitics"
puts "clock_power: clock cells [tcl::mathop::+ {*}[dict values $cells]] ([join [lmap {name count} [lsort -stride 2 -index 0 $cells] {format "%s %d" $name $count}] {, }])"
puts "clock_power: hold buffers $hold"

# Worst slew at the register and SRAM clock pins
set worst {0.0 none}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > [lindex $worst 0]} {
    set worst [list $slew [get_full_name $pin]]
  }
}
puts [format "clock_power: worst clock-pin slew %.1f ps at %s" {*}$worst]
report_power
