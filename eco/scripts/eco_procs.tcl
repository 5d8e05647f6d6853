# Kit-update ECO helpers

# Print the run time of the step that just ended
proc eco_step_done {name} {
  set now [clock seconds]
  puts [format "ECO: step %s done in %d s" $name [expr {$now - $::eco_step_start}]]
  set ::eco_step_start $now
}

proc eco_is_physical {master} {
  return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}}]
}

# Master and location of every instance but fill, as name -> {master x y physical}
proc eco_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set snapshot [$inst getName] [list [$master getName] $x $y [eco_is_physical $master]]
  }
  return $snapshot
}

# Pins, masters and places on each signal net, to find the nets whose wires no longer fit
# A change of threshold flavour keeps the pin shapes, so it does not count.
proc eco_net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(L|R|SL|SRAM)$} [[$inst getMaster] getName] "" footprint
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Instances that differ from the reference, by class
# A replacement is a swapped banned instance, a rebuilt one (removed) or a cell made for it, whatever
# later steps did to it. Each other instance counts once, as resized before moved.
proc eco_changes {block reference replacements} {
  set changes [dict create replacement {} resized {} moved {} added {} removed {}]
  set present [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {[dict exists $replacements $name]} {
      dict lappend changes replacement $name
      continue
    }
    if {![dict exists $reference $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $reference $name] ref_master ref_x ref_y
    lassign [$inst getLocation] x y
    if {[$master getName] ne $ref_master} {
      dict lappend changes resized $name
    } elseif {$x != $ref_x || $y != $ref_y} {
      dict lappend changes moved $name
    }
  }
  dict for {name record} $reference {
    if {![dict exists $present $name] && ![dict exists $replacements $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Print the change count against the budget, and return the count
proc eco_report_changes {label block reference replacements budget} {
  set changes [eco_changes $block $reference $replacements]
  set total 0
  foreach class {resized moved added removed} {
    incr total [llength [dict get $changes $class]]
  }
  puts [format "ECO: changes after %s: resized %d, moved %d, added %d, removed %d, total %d of %d allowed\
    (replacement instances %d)" $label [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] $total $budget \
    [llength [dict get $changes replacement]]]
  return $total
}

# Lock every placed instance that is neither a replacement nor changed, and return them
proc eco_lock {block reference replacements} {
  set changes [eco_changes $block $reference $replacements]
  set free [dict create]
  foreach class {replacement resized moved added} {
    foreach name [dict get $changes $class] {
      dict set free $name 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalize the replacements and changed cells among the locked others, and report how far they went
proc eco_legalize {label block reference replacements} {
  set locked [eco_lock $block $reference $replacements]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before [$inst getName] [$inst getLocation]
    }
  }
  puts "ECO: legalizing $label: [dict size $before] cells free, [llength $locked] locked"
  detailed_placement
  eco_unlock $locked

  set bins {0 1 2 5 10}
  set counts [lrepeat [llength $bins] 0]
  set still 0
  set largest 0
  set largest_name ""
  set microns [[$block getDb] getDbuPerMicron]
  dict for {name location} $before {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($microns)}]
    if {$distance == 0} {
      incr still
      continue
    }
    if {$distance > $largest} {
      set largest $distance
      set largest_name $name
    }
    set bin [expr {[llength $bins] - 1}]
    while {$bin > 0 && $distance <= [lindex $bins $bin]} {
      incr bin -1
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  puts "ECO: displacement after $label (Manhattan, um):"
  puts [format "ECO:   not moved      %6d" $still]
  for {set bin 0} {$bin < [llength $bins]} {incr bin} {
    set upper [expr {$bin + 1 < [llength $bins] ? [lindex $bins [expr {$bin + 1}]] : "more"}]
    puts [format "ECO:   over %2s to %-4s %6d" [lindex $bins $bin] $upper [lindex $counts $bin]]
  }
  puts [format "ECO: largest displacement %.2f um (%s)" $largest $largest_name]
  return $largest
}

# Histogram of free sites in a square around each banned instance, before the edit
# The rows are read into one list of sites each, marked where a cell, a macro or no row stands.
proc eco_free_sites {block names radius_um} {
  set microns [[$block getDb] getDbuPerMicron]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set core_x [$core xMin]
  set core_y [$core yMin]
  set columns [expr {([$core xMax] - $core_x) / $site_width}]
  set row_count [expr {([$core yMax] - $core_y) / $row_height}]
  for {set index 0} {$index < $row_count} {incr index} {
    set grid($index) [lrepeat $columns 1]
  }
  foreach row $rows {
    lassign [$row getOrigin] x y
    set index [expr {($y - $core_y) / $row_height}]
    set first [expr {($x - $core_x) / $site_width}]
    for {set column $first} {$column < $first + [$row getSiteCount]} {incr column} {
      lset grid($index) $column 0
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set first_row [expr {max(0, ([$box yMin] - $core_y) / $row_height)}]
    set last_row [expr {min($row_count - 1, ([$box yMax] - $core_y - 1) / $row_height)}]
    set first [expr {max(0, ([$box xMin] - $core_x) / $site_width)}]
    set last [expr {min($columns - 1, ([$box xMax] - $core_x - 1) / $site_width)}]
    for {set index $first_row} {$index <= $last_row} {incr index} {
      for {set column $first} {$column <= $last} {incr column} {
        lset grid($index) $column 1
      }
    }
  }

  # Prefix sums of free sites along each row
  set sums {}
  set free_total 0
  for {set index 0} {$index < $row_count} {incr index} {
    set sum 0
    set prefix [list 0]
    foreach used $grid($index) {
      incr sum [expr {1 - $used}]
      lappend prefix $sum
    }
    incr free_total $sum
    lappend sums $prefix
  }
  puts [format "ECO: %d of %d core sites free (%.1f%%)" $free_total [expr {$columns * $row_count}] \
    [expr {100.0 * $free_total / ($columns * $row_count)}]]

  set reach_x [expr {int($radius_um * $microns / $site_width)}]
  set reach_y [expr {int($radius_um * $microns / $row_height)}]
  set bins {0 5 10 20 30 40 50}
  set counts [lrepeat [llength $bins] 0]
  set least 100.0
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set column [expr {($x - $core_x) / $site_width}]
    set index [expr {($y - $core_y) / $row_height}]
    set free 0
    set total 0
    for {set row [expr {max(0, $index - $reach_y)}]} {$row <= min($row_count - 1, $index + $reach_y)} {incr row} {
      set first [expr {max(0, $column - $reach_x)}]
      set last [expr {min($columns, $column + $reach_x + 1)}]
      set prefix [lindex $sums $row]
      incr free [expr {[lindex $prefix $last] - [lindex $prefix $first]}]
      incr total [expr {$last - $first}]
    }
    set share [expr {100.0 * $free / $total}]
    set least [expr {min($least, $share)}]
    for {set bin [expr {[llength $bins] - 1}]} {$bin > 0 && $share < [lindex $bins $bin]} {incr bin -1} {}
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  puts "ECO: free sites within $radius_um um of each banned instance:"
  for {set bin 0} {$bin < [llength $bins]} {incr bin} {
    set upper [expr {$bin + 1 < [llength $bins] ? "[lindex $bins [expr {$bin + 1}]]%" : "100%"}]
    puts [format "ECO:   %3d%% to %-5s %6d" [lindex $bins $bin] $upper [lindex $counts $bin]]
  }
  puts [format "ECO: least free share %.1f%%" $least]
}

# Replacement table, as banned master -> {kind cells}
# A swap row names one master. A rebuild row names cells as {index master {pin net ...}}.
proc eco_read_table {path} {
  set table [dict create]
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 3} {
      error "ECO: $path line $number: expected three tab-separated fields"
    }
    lassign $fields banned kind cells
    if {$kind eq "swap"} {
      dict set table $banned [list swap $cells]
    } elseif {$kind eq "rebuild"} {
      set parts {}
      foreach cell [split $cells ";"] {
        if {![regexp {^([0-9]+):([^:]+):(.+)$} $cell -> index master connections]} {
          error "ECO: $path line $number: bad cell '$cell'"
        }
        set pins {}
        foreach connection [split $connections ","] {
          if {![regexp {^([^=]+)=([^=]+)$} $connection -> pin net]} {
            error "ECO: $path line $number: bad connection '$connection'"
          }
          lappend pins $pin $net
        }
        lappend parts [list $index $master $pins]
      }
      dict set table $banned [list rebuild $parts]
    } else {
      error "ECO: $path line $number: unknown kind '$kind'"
    }
  }
  close $file
  return $table
}

# Nets on the pins of an instance, as pin -> net
proc eco_pin_nets {inst} {
  set pin_nets [dict create]
  foreach iterm [$inst getITerms] {
    dict set pin_nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  return $pin_nets
}

# Build the cells of one banned instance at its place, and return their names
# pin_nets gives the net on each pin of the banned cell. A table net n<k> becomes the internal net <name>_kitn<k>.
proc eco_rebuild {block name banned_master orient x y pin_nets parts} {
  set db [$block getDb]
  set internal [dict create]
  set created {}
  foreach part $parts {
    lassign $part index master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "ECO: no master $master_name for $name"
    }
    set new [odb::dbInst_create $block $master ${name}_kit$index]
    if {$new eq "NULL"} {
      error "ECO: could not create ${name}_kit$index"
    }
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    incr x [$master getWidth]
    foreach {pin net_name} $pins {
      set iterm [$new findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ECO: $master_name has no pin $pin"
      }
      if {[regexp {^n([0-9]+)$} $net_name -> k]} {
        if {![dict exists $internal $k]} {
          set net [odb::dbNet_create $block ${name}_kitn$k]
          if {$net eq "NULL"} {
            error "ECO: could not create net ${name}_kitn$k"
          }
          dict set internal $k $net
        }
        set net [dict get $internal $k]
      } elseif {[dict exists $pin_nets $net_name]} {
        set net [dict get $pin_nets $net_name]
      } else {
        error "ECO: $banned_master has no pin $net_name"
      }
      if {$net ne "NULL"} {
        $iterm connect $net
      }
    }
    lappend created ${name}_kit$index
  }
  return $created
}

# Unwire every net whose pins differ from the reference, route them, cure antennas and fill
# The caller opens the incremental session of global routing before the edits.
proc eco_route {block reference_nets route_args} {
  set touched 0
  set current_nets [eco_net_signatures $block]
  dict for {name pins} $current_nets {
    if {[dict exists $reference_nets $name] && [dict get $reference_nets $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "ECO: $touched of [dict size $current_nets] signal nets to be routed again"
  global_route -end_incremental
  eco_step_done global_route

  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "ECO: nets left unrouted"
  }
  eco_step_done detailed_route

  # Repair what antennas are left and route again
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antenna.rpt]
  puts "ECO: $antennas antenna violations after routing"
  if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antenna.rpt]
    puts "ECO: $antennas antenna violations after repair"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  eco_step_done antennas_and_fill
}

# Time on global routes, but keep the start's extracted wires for every net that the ECO left alone
# Global routes read about 90 ps pessimistic at the top, which would spend the change budget on paths that meet
# timing once routed. The last extraction is the start's, so write_spef still holds the untouched nets' wires.
proc eco_estimate {block reference_nets} {
  estimate_parasitics -global_routing
  set kept {}
  dict for {name pins} [eco_net_signatures $block] {
    if {[dict exists $reference_nets $name] && [dict get $reference_nets $name] eq $pins} {
      lappend kept $name
    }
  }
  write_spef -nets [get_nets $kept] $::env(RESULTS_DIR)/5_eco_kept.spef
  read_spef $::env(RESULTS_DIR)/5_eco_kept.spef
  puts "ECO: [llength $kept] nets timed on their extracted wires, the others on global routes"
}

# Extract the routed wires with the updated rules and time them
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$spef
  read_spef $::env(RESULTS_DIR)/$spef
  puts "ECO: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and\
    [sta::max_fanout_violation_count] fanout violations on the extracted wires"
}

# Repair setup in rounds while they gain
# One call of repair_timing stops once a step costs more area than it gains, which left the engine 24 ps short.
proc eco_repair_setup {margin} {
  for {set round 1} {$round <= 3} {incr round} {
    set before [sta::worst_slack -max]
    if {$before >= $margin} {
      return
    }
    repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp
    puts [format "ECO: setup repair round %d: %.1f ps to %.1f ps" $round $before [sta::worst_slack -max]]
    if {[sta::worst_slack -max] < $before + 1} {
      return
    }
  }
}

# Repair hold with what is left of the budget
# The cap on hold buffers is a share of all instances, so the budget left is turned into that share.
proc eco_repair_hold {block left margin} {
  if {[sta::worst_slack -min] >= $margin} {
    return
  }
  set percent [expr {max(0.01, 100.0 * max(0, $left) / [llength [$block getInsts]])}]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
}

# Worst setup slack at the slow corner and hold slack at the fast one
proc eco_report_slack {label} {
  puts [format "ECO: %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::total_negative_slack -min]]
}
