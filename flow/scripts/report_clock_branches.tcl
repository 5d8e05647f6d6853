# Clock branches of the top

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BRANCH_STAGE).odb $::env(BRANCH_STAGE).sdc
set block [ord::get_db_block]

# Read the extracted wires, or estimate them before routing
if {[file exists $::env(RESULTS_DIR)/$::env(BRANCH_STAGE).spef]} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/$::env(BRANCH_STAGE).spef
  }
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] clock_procs.tcl]
set engine_latency [engine_insertion $::env(ENGINE_SLOW_VIEW)]

proc branch_line {name pins} {
  set values [lmap pin $pins {clock_arrival [get_pins $pin]}]
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%-52s %5d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] $mean [lindex $sorted 0] \
    [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Report every gated branch, the ungated registers and the engines
set lines {}
set engine_pins [lmap pin [get_pins u_engine*/clk] {get_full_name $pin}]
set values [lmap pin $engine_pins {expr {[clock_arrival [get_pins $pin]] + $engine_latency}}]
set sorted [lsort -real $values]
lappend lines [format "%-52s %5d %8.1f %8.1f %8.1f %8.1f" "engines (registers)" [llength $values] \
  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end] \
  [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
set ungated {}
set gated_all {}
set branches [gated_branches $block]
foreach gate [lsort -dictionary [dict keys $branches]] {
  lappend lines [branch_line $gate [dict get $branches $gate]]
  lappend gated_all {*}[dict get $branches $gate]
}
lappend ungated {*}[registers_behind [[core_buffer $block] findITerm Y]]
set lines [linsert $lines 1 [branch_line "ungated registers" $ungated]]
lappend lines [branch_line "all gated registers" $gated_all]

set out [open $::env(BRANCH_REPORT) w]
puts $out [format "# Clock arrival at SS on the %s, ps (engines: pin plus %.1f ps inside)" $wires $engine_latency]
puts $out [format "%-52s %5s %8s %8s %8s %8s" branch pins mean earliest latest spread]
foreach line $lines {
  puts $out $line
}
close $out
puts "Clock branches: [llength $lines] lines in $::env(BRANCH_REPORT)"
