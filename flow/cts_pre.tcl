# SRAM clock pins off the tree

# Take each SRAM's clock pin off its gated net, so that the tree builder
# puts no SRAM on a macro tree of its own. The pins go back on the same
# nets once the register tree is built.
set ::nsr_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 950 "SRAM [$inst getName] has no clock net."
  }
  dict set ::nsr_sram_clocks [$inst getName] [$net getName]

  # Put the SRAM's clock gate next to its clock pin, outside the halo, so
  # that the gate's output wire is short. In run 005 the gate of history
  # bank 0 sat 75 um from the pin and gave it a slew of 135 ps at TT.
  set gate [[$net getFirstOutput] getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set halo [expr {int($::env(NSR_SRAM_GATE_GAP) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $halo - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $gate setLocation $x $pin_y
  $pin disconnect
}
detailed_placement
utl::info FLW 951 "Took [dict size $::nsr_sram_clocks] SRAM clock pins off the tree and put their gates next to them."
