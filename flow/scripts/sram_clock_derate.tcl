# SRAM clock wires as sign-off reads them

# Slow each SRAM's clock wire by 25% at the late edge
# The flow's extraction reads the long wire from an SRAM's clock buffer up to its pin faster than the sign-off
# command's extraction does (44.5 against 52.5 ps at FF on one updated engine), so the routed repair left an SRAM
# input 6.3 ps short of hold at sign-off while it saw 3.8 ps to spare. The factor replaces the constraints' 5% on
# these nets, and the routed stages' hold repair then sees the SRAMs' capture clock as sign-off does.
set sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm clk] getNet]
    if {$net ne "NULL"} {
      lappend sram_clock_nets [get_nets [$net getName]]
    }
  }
}
if {[llength $sram_clock_nets]} {
  set_timing_derate -late -net_delay 1.25 $sram_clock_nets
}
puts "SRAM clock wires: [llength $sram_clock_nets] nets timed 25% slower at the late edge"
