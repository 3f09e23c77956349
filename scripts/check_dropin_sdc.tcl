# Port-path slacks of the hand-off netlist under one SDC at one corner
#
# A fresh session reads the hand-off netlist, its SPEF and the kit's and
# the SRAMs' Liberty of one corner (and their LEF, which OpenROAD needs to
# link a netlist), then one SDC: a hand-off view as an
# integrator reads it, or the project's own constraints as sign-off reads
# them (DROPIN_PROJECT=1: clock tree built, clocks propagated). It prints
# the worst setup and hold slack of the paths from the input ports and of
# the paths to the output ports, in ps, on one line that the drop-in check
# reads.

proc fail {message} {
  puts "dropin_sdc: FAIL $message"
  exit 1
}

set corner $::env(DROPIN_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
source $::env(NSR_ROOT)/flow/corner_liberty.tcl
nsr_read_corner_liberty $corner

# OpenROAD links a netlist against LEF views: the kit's and the SRAMs'
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$sram.lef
}
if {[catch {
  read_verilog $::env(DROPIN_NETLIST)
  link_design londrina_nsr
  read_spef $::env(DROPIN_SPEF)
} message]} {
  fail "netlist or SPEF: $message"
}

set project [expr {[info exists ::env(DROPIN_PROJECT)] && $::env(DROPIN_PROJECT)}]
if {$project} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $::env(DROPIN_SDC)} message]} {
  fail "read_sdc [file tail $::env(DROPIN_SDC)]: $message"
}
if {$project} {
  set_propagated_clock [all_clocks]
}
# Parasitics again, since set_load in an SDC leaves the loaded nets timed
# wrongly until then
read_spef $::env(DROPIN_SPEF)

set figures {}
foreach {name side ports} [list \
    setup_in max [list -from [all_inputs -no_clocks]] \
    setup_out max [list -to [all_outputs]] \
    hold_in min [list -from [all_inputs -no_clocks]] \
    hold_out min [list -to [all_outputs]]] {
  set path [lindex [find_timing_paths {*}$ports -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} {
    fail "no timed $side path for $name"
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail "no slack for $name"
  }
  lappend figures $name [format %.3f $slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
puts "dropin_sdc: RESULT $corner [file tail $::env(DROPIN_SDC)] $figures"
