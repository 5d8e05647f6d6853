# Top clock trunk and H-tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {[$die xMax] / 2.0 / $dbu}]
set spine [expr {[$die yMax] / 2.0 / $dbu}]
set trunk_cell $::env(CLOCK_TRUNK_CELL)

proc buffer_output {buffer} {
  set name [expr {[catch {$buffer getName} text] ? [get_full_name $buffer] : $text}]
  return [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
}

proc instance_of {buffer} {
  return [[ord::get_db_block] findInst [expr {[catch {$buffer getName} text] ? [get_full_name $buffer] : $text}]]
}

# Find the engines' clock pins, column by column
# South engines may sit a track off their northern partners, so columns are taken to the micron.
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "det_engine"} {
    continue
  }
  set box [$inst getBBox]
  set x [format %.0f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  dict lappend columns $x [get_full_name [get_pins [$inst getName]/clk]]
}
set xs [lsort -real [dict keys $columns]]
if {[llength $xs] != 4} {
  error "expected four engine columns, found [llength $xs]"
}

# Take the clock up the middle channel to the centre of the spine
set base [insert_buffer -buffer_cell $trunk_cell -net clk -location [list $middle 2.0] \
  -buffer_name clk_trunk_base -net_name clk_trunk]
set centre [insert_buffer -buffer_cell $trunk_cell -net [[buffer_output $base] getName] \
  -location [list $middle $spine] -buffer_name clk_spine -net_name clk_spine]
set spine_net [[buffer_output $centre] getName]

# Feed each pair of facing engines from a leaf in the spine
set leaves {}
foreach x $xs {
  set leaf [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [dict get $columns $x]] \
    -location [list $x $spine] -buffer_name clk_leaf -net_name clk_leaf]
  lappend leaves [instance_of $leaf]
}

# Join the leaves in pairs, halfway between them
set halves {}
foreach {west east} $leaves {west_x east_x} $xs {
  set pins [get_pins [list [$west getName]/A [$east getName]/A]]
  set half [insert_buffer -buffer_cell $trunk_cell -load_pins $pins \
    -location [list [expr {($west_x + $east_x) / 2.0}] $spine] -buffer_name clk_half -net_name clk_half]
  lappend halves [instance_of $half]
}

# Give the top's own registers and their clock gates a branch each
# The gates hang near the root of their own short tree, so the registers behind them come out close to the
# ungated ones, and both branches can be delayed as a whole to meet the engines.
set ungated {}
set gates {}
foreach pin [get_pins -of_objects [get_nets $spine_net] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {[lsearch -exact [lmap half $halves {$half getName}] [get_full_name $cell]] >= 0} {
    continue
  }
  if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
    lappend gates [get_full_name $pin]
  } else {
    lappend ungated [get_full_name $pin]
  }
}
set core [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $ungated] -location [list $middle $spine] \
  -buffer_name clk_core -net_name clk_core]
set gate_root [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $gates] -location [list $middle $spine] \
  -buffer_name clk_gates -net_name clk_gates]
set core_net [[buffer_output $core] getName]
set gates_net [[buffer_output $gate_root] getName]
puts "Clock tree: trunk to the spine, [llength $halves] halves, [llength $leaves] leaves,\
  [llength $ungated] pins on $core_net, [llength $gates] clock gates on $gates_net"

# Remember which registers each branch drives
set ::clock_branches [dict create core [lsearch -all -inline -glob $ungated */CLK] gated {}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        dict lappend ::clock_branches gated [get_full_name [get_pins [[$iterm getInst] getName]/CLK]]
      }
    }
  }
}

# Keep the trunk and the H-tree as built
# The spine net stays free, because the balance step adds delay cells at the head of its branches.
foreach inst [concat [list [instance_of $base] [instance_of $centre]] $halves $leaves] {
  set_dont_touch [get_cells [$inst getName]]
  if {$inst != [instance_of $centre]} {
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

# Build trees below the core branch, every clock gate and reg_clk
# The trunk and the H-tree stay as placed, so only these nets are handed to the tree builder.
set tree_nets [list $core_net $gates_net [[[$block findBTerm reg_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
