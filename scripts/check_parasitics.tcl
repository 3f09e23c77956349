# Parasitics for the figure checks

# Read the extracted parasitics that the final report writes beside a routed
# database. Without them, estimate from placement with the flow's clock
# wire setting once a tree exists.
set spef [file rootname $odb].spef
if {[file exists $spef]} {
  # Refuse a net named as a cell, whose nodes the reader takes for pins of
  # that cell, so that the net is timed without its parasitics
  set block [ord::get_db_block]
  set shared {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend shared [$net getName]
    }
  }
  if {[llength $shared]} {
    puts "check_parasitics: FAIL [llength $shared] nets share a cell's name, which the SPEF reader misreads (first [lindex $shared 0])"
    exit 1
  }
  puts "check_parasitics: no net shares a cell's name"

  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {$::clock_tree_built} {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  }
  source $::env(NSR_ROOT)/flow/cts_wire_rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires as in flow/cts_wire_rc.tcl"
} else {
  set parasitics "placement estimate"
}
