# Engine clock tree, before the build

# Take the SRAM clock pins off the clock nets
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the flops that
# talk to them. They are hung on the register tree once it stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list $inst [[$iterm getNet] getName]]
  $iterm disconnect
  puts "Clock tree: [$inst getName]/clk taken off [lindex $::sram_clock_pins end 1]"
}
