# Spare cell groups

# The flow sources its hooks inside a procedure, so the names that the procedures below share are global.
global block db spare_rows flavour rows row_bottoms row_height keepouts group_width pitch groups tie_nets spare_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group mix, as two stacked rows of cells
# The flavour and drives are kept by the layout's don't-use list and by the kit update, so a kit-update ECO
# leaves every spare as it is.
set spare_rows {
  {dff SDFHx1 xor2 XOR2x1 nand2 NAND2x1 inv0 INVx2}
  {xnor2 XNOR2x1 aoi21 AOI21x1 oai21 OAI21x1 nor2 NOR2x1 buf BUFx2 inv1 INVx2 tie TIELOx1}
}
set flavour _ASAP7_75t_R

# Pattern
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
lassign $::env(SPARE_ORIGIN_UM) origin_x origin_y
set origin_x [expr {round($origin_x * $dbu)}]
set origin_y [expr {round($origin_y * $dbu)}]
set cover [expr {round($::env(SPARE_COVER_UM) * $dbu)}]

# Group width and row height
set group_width 0
foreach row $spare_rows {
  set width 0
  foreach {role cell} $row {
    set master [$db findMaster $cell$flavour]
    if {$master eq "NULL"} {
      error "Spares: no master $cell$flavour"
    }
    incr width [$master getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}

# Rows by their lower edge, each as {x_min x_max orient site_width}
set rows [dict create]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set row_height [$box dy]
}
set row_bottoms [lsort -integer [dict keys $rows]]

# Keep-outs in each row: fixed instances and hard blockages
set keepouts [dict create]
proc add_keepout {box} {
  global keepouts row_bottoms row_height
  foreach y $row_bottoms {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      dict lappend keepouts $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
    add_keepout [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    add_keepout [$blockage getBBox]
  }
}

# Free span test in one row
proc span_free {y x_min x_max} {
  global keepouts
  if {![dict exists $keepouts $y]} {
    return 1
  }
  foreach span [dict get $keepouts $y] {
    if {[lindex $span 0] < $x_max && [lindex $span 1] > $x_min} {
      return 0
    }
  }
  return 1
}

# Row segment at height y that holds x_min to x_max, or an empty list
proc row_holding {y x_min x_max} {
  global rows
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach segment [dict get $rows $y] {
    if {[lindex $segment 0] <= $x_min && [lindex $segment 1] >= $x_max} {
      return $segment
    }
  }
  return {}
}

# Nearest legal place of a group to a point, as {x y distance}, or an empty list
# A group takes two stacked rows. Within each pair, x starts at the point and moves out site by site, up to a
# pitch each way, until both rows are free there.
proc nearest_place {px py} {
  global rows row_bottoms row_height group_width pitch
  set best {}
  foreach y $row_bottoms {
    set dy [expr {abs($y + $row_height - $py)}]
    if {$dy > $pitch || ($best ne {} && $dy >= [lindex $best 2])} {
      continue
    }
    foreach segment [dict get $rows $y] {
      lassign $segment x_min x_max orient site
      set x_low $x_min
      set x_high [expr {$x_max - $group_width}]
      if {$x_high < $x_low} {
        continue
      }
      set start [expr {min(max($px - $group_width / 2, $x_low), $x_high)}]
      set start [expr {$x_min + (($start - $x_min) / $site) * $site}]
      for {set step 0} {$step * $site <= $pitch} {incr step} {
        foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
          if {$x < $x_low || $x > $x_high} {
            continue
          }
          set distance [expr {$dy + abs($x + $group_width / 2 - $px)}]
          if {$best ne {} && $distance >= [lindex $best 2]} {
            continue
          }
          set x_end [expr {$x + $group_width}]
          set upper [expr {$y + $row_height}]
          if {[row_holding $upper $x $x_end] ne {} && [span_free $y $x $x_end] && [span_free $upper $x $x_end]} {
            set best [list $x $y $distance]
            break
          }
        }
        if {$best ne {} && $step * $site + $dy >= [lindex $best 2]} {
          break
        }
      }
    }
  }
  return $best
}

# Place one group with its lower row at y, and tie its inputs
proc place_group {number x y} {
  global block db spare_rows flavour row_height keepouts group_width
  set net [odb::dbNet_create $block spare_g${number}_lo]
  set members {}
  set row_y $y
  foreach row $spare_rows {
    set orient [lindex [row_holding $row_y $x [expr {$x + $group_width}]] 2]
    set cell_x $x
    foreach {role cell} $row {
      set master [$db findMaster $cell$flavour]
      set inst [odb::dbInst_create $block $master spare_g${number}_$role]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          continue
        }
        if {$role eq "tie" && [$iterm isOutputSignal]} {
          $iterm connect $net
        } elseif {$role ne "tie" && [$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend members $inst
    }
    dict lappend keepouts $row_y [list $x [expr {$x + $group_width}]]
    incr row_y $row_height
  }
  return [list $net $members]
}

# Farthest distance from a point to a group's cells, by the corners of the group's box
proc group_reach {group px py} {
  lassign $group x_min y_min x_max y_max
  return [expr {max(abs($px - $x_min), abs($px - $x_max)) + max(abs($py - $y_min), abs($py - $y_max))}]
}

# Place the groups on the lattice
# A lattice point counts where rows stand within half a pitch of it.
set groups {}
set tie_nets {}
set spare_cells {}
proc add_group {x y} {
  global groups tie_nets spare_cells group_width row_height
  set number [llength $groups]
  lassign [place_group $number $x $y] net members
  lappend tie_nets $net
  lappend groups [list $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_height}]]
  foreach inst $members {
    lappend spare_cells $inst
  }
}
set first_i [expr {int(floor(double([$core xMin] - $origin_x) / $pitch))}]
set last_i [expr {int(ceil(double([$core xMax] - $origin_x) / $pitch))}]
set first_j [expr {int(floor(double([$core yMin] - $origin_y) / $pitch))}]
set last_j [expr {int(ceil(double([$core yMax] - $origin_y) / $pitch))}]
for {set j $first_j} {$j <= $last_j} {incr j} {
  for {set i $first_i} {$i <= $last_i} {incr i} {
    set px [expr {$origin_x + $i * $pitch}]
    set py [expr {$origin_y + $j * $pitch}]
    set place [nearest_place $px $py]
    if {$place ne {} && [lindex $place 2] <= $pitch / 2} {
      add_group [lindex $place 0] [lindex $place 1]
    }
  }
}
set lattice_groups [llength $groups]

# Cover every row
# Sample points every two microns along every fourth row. A point that no group reaches within the cover distance
# gets a group of its own at the nearest legal place.
set sample_step [expr {2 * $dbu}]
set added 0
set row_index 0
foreach y $row_bottoms {
  if {[incr row_index] % 4} {
    continue
  }
  foreach segment [dict get $rows $y] {
    lassign $segment x_min x_max
    for {set x [expr {$x_min + $sample_step / 2}]} {$x < $x_max} {incr x $sample_step} {
      set py [expr {$y + $row_height / 2}]
      set reached 0
      foreach group $groups {
        if {[group_reach $group $x $py] <= $cover} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        set place [nearest_place $x $py]
        if {$place eq {}} {
          error "Spares: no room for a group near ([expr {double($x) / $dbu}], [expr {double($py) / $dbu}])"
        }
        add_group [lindex $place 0] [lindex $place 1]
        incr added
      }
    }
  }
}

# Keep the repair off the ties and the combinational spares
# The flops stay free of dont_touch, because the tree builder stops on a dont_touch flop.
foreach net $tie_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst $spare_cells {
  if {![string match *_dff [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
global_connect

# Report the share of the level's cells
# The 1% to 3% rule is judged on the routed level by the own spare check: the tree, hold repair and fill-free
# cells still to come add about a quarter to the top's cells after this step.
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" || [string match "CORE_TIE*" [$master getType]]} {
    incr cells
  }
}
set spares [expr {[llength $spare_cells] - [llength $groups]}]
puts [format "Spares: %d groups (%d on the lattice, %d added to cover the rows), %d spare cells, %.2f%% of %d cells" \
  [llength $groups] $lattice_groups $added $spares [expr {100.0 * $spares / $cells}] $cells]
