# SRAM clock pins off the clock net

# The tree builder would give the SRAMs a macro tree of their own and clock them
# well ahead of the registers. Their clock pins leave the net here and join the
# register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list $inst [$iterm getNet]]
  $iterm disconnect
}
utl::info FLW 981 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net for the tree."
