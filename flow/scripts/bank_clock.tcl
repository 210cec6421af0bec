# SRAM clock pins off the tree

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own, clocked apart from the
# registers that they talk to. They go back onto the register tree once it is built.
set ::bank_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::bank_sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "bank clock: [llength $::bank_sram_clocks] SRAM clock pins held off the tree"
