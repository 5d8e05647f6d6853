# Top clock tree, after the build

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {[$die xMax] / 2.0 / $dbu}]
set spine [expr {[$die yMax] / 2.0 / $dbu}]
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# Read the engine's own insertion from its slow view
source [file join [file dirname [info script]] clock_procs.tcl]
set engine_latency [engine_insertion $::env(ENGINE_SLOW_VIEW)]
puts [format "Clock tree: engine registers %.1f ps behind the engine pin" $engine_latency]

# Delay the earliest branch until every register group meets the latest
# Each round puts delay cells at the head of the branch that lags most: ahead of both halves of the H-tree for
# the engines, ahead of the core buffer for the top's ungated registers, ahead of the gates' buffer for the rest.
set heads [dict create engines clk_half* core clk_core* gated clk_gates*]
set engine_pins [lmap pin [get_pins u_engine*/clk] {get_full_name $pin}]
set step_cell $::env(CLOCK_DELAY_CELL)
set delay_cells {}

# Judge the branches on globally routed wires
# The placement estimate prices the long H-tree nets on M5 and made them 90 ps slower than routed. Later rounds
# route only the nets that changed, so the other wires keep their routes and the measure stays steady.
set_routing_layers -signal $::env(BALANCE_SIGNAL_LAYERS) -clock $::env(BALANCE_CLOCK_LAYERS)
global_route -allow_congestion
# Rerouting moves the other branches by a few ps, so a round can leave the spread a little wider than before; the
# rounds go on until the spread is within CLOCK_BALANCE_PS, or three rounds in a row bring no new best. (Stopping at
# the first wider round left the top's ungated registers 39 ps ahead of the engines, and the flat skew at 102 ps.)
set best_spread 1e9
set stale 0
for {set round 0} {$round < 20} {incr round} {
  estimate_parasitics -global_routing
  set arrivals [dict create engines [expr {[mean_arrival $engine_pins] + $engine_latency}] \
    core [mean_arrival [dict get $::clock_branches core]] gated [mean_arrival [dict get $::clock_branches gated]]]
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  set spread [expr {[lindex $ranked end] - [lindex $ranked 1]}]
  puts [format "Clock tree: registers of the engines at %.1f ps, of the core at %.1f ps, behind gates at %.1f ps" \
    [dict get $arrivals engines] [dict get $arrivals core] [dict get $arrivals gated]]
  if {$spread < $best_spread} {
    set best_spread $spread
    set stale 0
  } else {
    incr stale
  }
  if {$spread <= $::env(CLOCK_BALANCE_PS) || $stale >= 3} {
    break
  }
  # A delay cell ahead of the H-tree halves moves the engines by about 90 ps, far more than it would mend, and the
  # engines' SRAMs already hold the latest arrivals: the top's registers may lag the engines' by up to that step.
  if {[lindex $ranked 0] == "engines" && $spread < $::env(CLOCK_ENGINE_STEP_PS)} {
    break
  }
  set cells [get_cells [dict get $heads [lindex $ranked 0]] -filter "ref_name != $step_cell"]
  unset_dont_touch $cells
  global_route -start_incremental
  for {set count 0} {$count < max(1, int(($spread - $::env(CLOCK_BALANCE_PS)) / 40))} {incr count} {
    set buffer [insert_buffer -buffer_cell $step_cell -load_pins [get_pins -of_objects $cells -filter "direction == input"] \
      -location [list $middle $spine] -buffer_name clk_delay -net_name clk_delay]
    lappend delay_cells [get_full_name [get_cells [expr {[catch {$buffer getName} text] ? [get_full_name $buffer] : $text}]]]
  }
  global_route -end_incremental
  set_dont_touch $cells
}

# Bring each gated branch to the engines' registers
# The tree builder balances each gate's own registers, but not one gate against another: in release 1.1 the
# gated branches' means lay from 359 to 400 ps at SS around the engines' 386 ps. Each round puts one delay cell
# ahead of the clock pin of every gate whose registers lead the engines' by more than half a cell's delay. A
# branch that lags the engines is left as it is and shows in the report.
set gate_step_cell $::env(CLOCK_GATE_DELAY_CELL)
set gate_cells {}
set branches [gated_branches $block]
for {set round 0} {$round < $::env(CLOCK_GATE_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  set target [expr {[mean_arrival $engine_pins] + $engine_latency}]
  set early {}
  set report {}
  foreach gate [lsort -dictionary [dict keys $branches]] {
    set lead [expr {$target - [mean_arrival [dict get $branches $gate]]}]
    lappend report [format %.0f $lead]
    if {$lead > $::env(CLOCK_GATE_STEP_PS) / 2.0} {
      lappend early $gate
    }
  }
  puts [format "Clock tree: gate round %d, engines' registers at %.1f ps, gates ahead of them by %s ps" \
    $round $target [join $report " "]]
  if {![llength $early]} {
    break
  }
  global_route -start_incremental
  foreach gate $early {
    set inst [$block findInst $gate]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $gate_step_cell -load_pins [get_pins $gate/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_gate_delay \
      -net_name clk_gate_delay]
    lappend gate_cells [get_full_name [get_cells [expr {[catch {$buffer getName} text] ? [get_full_name $buffer] : $text}]]]
  }
  detailed_placement
  global_route -end_incremental
}
puts "Clock tree: [llength $gate_cells] delay cells ahead of the clock gates"
set delay_cells [concat $delay_cells $gate_cells]

if {[llength $delay_cells]} {
  set_dont_touch [get_cells $delay_cells]
}

# Hold the spine net and the delay chains too, so that no later repair buffers the H-tree on one side only
foreach cell [concat $delay_cells [get_full_name [get_cells clk_spine*]]] {
  set_dont_touch [get_nets -of_objects [get_pins $cell/Y]]
}
puts "Clock tree: [llength $delay_cells] delay cells added"
detailed_placement

# Time against the tree
# The port budgets count from the mean clock arrival at the registers, so the constraints are read again.
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# Leave scan_en free while repairing
# The scan inputs are then timed too, and the shift paths get their hold repair.
unset_case_analysis [get_ports scan_en]

# Order the scan chains by the tree's clock arrivals
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_order.tcl]

# Repair on globally routed wires
# The placement estimate prices the H-tree to the engines about 90 ps slower than routed, so the capture clock of
# every engine input came out late and hold repair buffered 410 engine inputs that the routed wires did not need.
global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_skew
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
