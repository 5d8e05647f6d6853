# Engine clock tree, after the build

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc center_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc row_beside {block x y reach} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y <= [$box yMax] && [$box xMax] >= $x - $reach && [$box xMin] <= $x + $reach} {
      return 1
    }
  }
  return 0
}

# Find the nets of a clock tree that drive registers, in the root's polarity
# The walk stops at clock gates, so a gated root and the free root keep their own leaves.
proc register_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend queue [list [$out getNet] [expr {$inverted ^ [string match *INV* $name]}]]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} $name]} {
        incr registers
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM beside the nearest register leaf of its own clock
# The SRAM gets a copy of that leaf's buffer from the same parent net, placed at its clock pin, so it is clocked
# with the flops around it and not behind a long leaf wire.
foreach entry $::sram_clock_pins {
  lassign $entry inst root_name
  set root [$block findNet $root_name]
  set pin [$inst findITerm clk]
  lassign [center_of $pin] x y

  # Put the buffer below the SRAM when the pin faces an escape channel without rows
  # The legalizer would otherwise take the nearest row across the other banks, and the wire would run round them.
  if {![row_beside $block $x $y [expr {10 * $dbu}]]} {
    set y [expr {[[$inst getBBox] yMin] - $dbu}]
  }

  set best NULL
  set best_distance 1e18
  foreach leaf [register_leaves $root] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center_of [$iterm getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best [$iterm getInst]
          set best_distance $distance
        }
      }
    }
  }
  if {$best == "NULL"} {
    error "no register leaf of $root_name for [$inst getName]"
  }
  set parent [[$best findITerm A] getNet]
  $pin connect $parent
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_sram -net_name clk_sram
  puts [format "Clock tree: %s/clk on its own buffer from %s, beside %s" [$inst getName] [$parent getName] \
    [$best getName]]
}

# Time against the tree
# The port budgets count from the mean clock arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# Leave scan_en free while repairing
# The scan inputs are then timed too, and the shift paths get their hold repair.
unset_case_analysis [get_ports scan_en]

# Bring a late SRAM clock forward by one level of the tree
# A buffer below an SRAM whose pin faces an escape channel drives a long wire up to the pin, and two SRAMs' clocks
# came 26 ps behind the registers around them, the latest sinks of the whole block (runs/hold_recovery.rst). Such a
# buffer is fed from one level higher up, and kept there if that brings the SRAM nearer the registers' mean.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc register_mean_arrival {block} {
  set total 0.0
  set count 0
  set index 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [incr index] % 8 == 0} {
      set total [expr {$total + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

estimate_parasitics -placement
set mean [register_mean_arrival $block]
foreach entry $::sram_clock_pins {
  set inst [lindex $entry 0]
  set pin [get_pins "[$inst getName]/clk"]
  set before [get_property $pin arrival_max_rise]
  set buffer [driver_of [[$inst findITerm clk] getNet]]
  set feed [[$buffer findITerm A] getNet]
  set upper [driver_of $feed]
  if {$before - $mean <= $::env(CLOCK_SRAM_LAG_PS) || $upper == "NULL" ||
      ![regexp {^BUF} [[$upper getMaster] getName]]} {
    puts [format "Clock tree: %s/clk at %.1f ps, registers at %.1f ps" [$inst getName] $before $mean]
    continue
  }
  set higher [[$upper findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $higher
  estimate_parasitics -placement
  set after [get_property $pin arrival_max_rise]
  if {abs($after - $mean) < abs($before - $mean)} {
    puts [format "Clock tree: %s/clk from %s, %.1f ps to %.1f ps, registers at %.1f ps" [$inst getName] \
      [$higher getName] $before $after $mean]
  } else {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    puts [format "Clock tree: %s/clk kept at %.1f ps (%.1f ps one level up), registers at %.1f ps" \
      [$inst getName] $before $after $mean]
  }
}

# Order the scan chains by the tree's clock arrivals, then repair
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
