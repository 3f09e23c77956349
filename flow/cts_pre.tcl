# SRAM clock pins off the tree, or the clock structure

# With NSR_CLOCK_STRUCTURE set, build the planned structure instead and
# leave its root off clk, so that the tree builder finds no sink on clk
# (CTS-0041) and adds nothing. cts_post.tcl joins the root to clk.
set ::nsr_clock_structure [expr {[info exists ::env(NSR_CLOCK_STRUCTURE)] && $::env(NSR_CLOCK_STRUCTURE)}]
if {$::nsr_clock_structure} {
  source $::env(NSR_ROOT)/flow/clock_structure.tcl
  nsr_build_clock_structure
  return
}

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
  $pin disconnect
}
utl::info FLW 951 "Took [dict size $::nsr_sram_clocks] SRAM clock pins off the tree."
