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
  $pin disconnect
}
utl::info FLW 951 "Took [dict size $::nsr_sram_clocks] SRAM clock pins off the tree."
