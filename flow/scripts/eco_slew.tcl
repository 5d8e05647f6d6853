# Slew ECO on the routed database
# Global routing cannot see every detour of the detailed router: a driver repaired to 85% of the slew limit there
# can end above the limit once its net is routed around the SRAMs' pin edges. This stage extracts the routed
# wires, upsizes each driver whose slew exceeds ECO_SLEW_TARGET_PS at any corner, legalizes only the resized cells,
# and reroutes only their nets. The database as routed is kept as 5_route_pre_eco.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
orfs_write_db $::env(RESULTS_DIR)/5_route_pre_eco.odb

set target_ps $::env(ECO_SLEW_TARGET_PS)
set ::slew_limit_ps 320
set block [ord::get_db_block]
set dont_use [split $::env(DONT_USE_CELLS)]

define_process_corner -ext_model_index 0 X
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_route_eco.spef
  write_spef $spef
  read_spef $spef
}

# Output pins of placed standard cells whose slew exceeds the target, as {inst pin slew_ps}
proc over_target {block target_ps} {
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] != "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin == ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $target_ps} {
        lappend result [list $inst [get_full_name $pin] $slew]
      }
    }
  }
  return $result
}

proc is_dont_use {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The next larger cell of the same function and threshold flavour, or "" at the top of the family
proc next_size {master_name patterns} {
  set cell [get_lib_cells -quiet */$master_name]
  if {$cell == ""} {
    return ""
  }
  # Drive strengths differ only in the x<n> part of the name, as INVx2_ASAP7_75t_R and INVx4_ASAP7_75t_R
  if {![regexp {^(.*x)[0-9p]+f?(_.*)$} $master_name -> stem tail]} {
    return ""
  }
  set cell [lindex $cell 0]
  set area [get_property $cell area]
  set best ""
  set best_area 0
  foreach other [get_lib_cells -quiet [get_name [get_property $cell library]]/${stem}*${tail}] {
    set name [get_name $other]
    if {[is_dont_use $name $patterns] || ![sta::equiv_cells $cell $other]} {
      continue
    }
    set other_area [get_property $other area]
    if {$other_area > $area && ($best == "" || $other_area < $best_area)} {
      set best $name
      set best_area $other_area
    }
  }
  return $best
}

# One round: upsize, legalize the resized cells alone, reroute their nets
proc eco_round {block violators target_ps dont_use round} {
  # Upsize each driver until its slew, on the extracted wire, meets the target
  set resized {}
  foreach item $violators {
    set inst [lindex $item 0]
    set pin [lindex $item 1]

    # Leave a hold buffer under the limit as it is
    # A larger cell would take the delay away that the hold repair put there: one at an SRAM input, upsized for
    # 304 ps, came out 6.3 ps short of hold at sign-off.
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [lindex $item 2] <= $::slew_limit_ps} {
      puts [format "Slew ECO:   %s (%s) %.1f ps, a hold buffer under the %d ps limit, left" [$inst getName] \
        [[$inst getMaster] getName] [lindex $item 2] $::slew_limit_ps]
      continue
    }
    while {[get_property [get_pins $pin] slew_max] > $target_ps} {
      set bigger [next_size [[$inst getMaster] getName] $dont_use]
      if {$bigger == ""} {
        puts "Slew ECO: no larger cell for [$inst getName] ([[$inst getMaster] getName])"
        break
      }
      replace_cell [$inst getName] $bigger
      dict set resized [$inst getName] $bigger
    }
    puts [format "Slew ECO:   %s now %s, %.1f ps" [$inst getName] [[$inst getMaster] getName] \
      [get_property [get_pins $pin] slew_max]]
  }
  if {![dict size $resized]} {
    return 0
  }

  # Legalize the resized cells alone, in the room that the fillers leave
  remove_fillers
  set fixed {}
  foreach inst [$block getInsts] {
    if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }

  # Reroute the nets of the resized cells
  global_route -start_incremental
  set nets {}
  foreach name [dict keys $resized] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] == "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Slew ECO: round $round, [dict size $resized] cells resized, [dict size $nets] nets rerouted"
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "Slew ECO: nets left unrouted"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  return [dict size $resized]
}

# Rounds until no driver is over the target, or ECO_ROUNDS of them
# Rerouting can move a neighbour's wire, so each round is judged on a fresh extraction.
extract_routed
set violators [over_target $block $target_ps]
puts "Slew ECO: [llength $violators] driver pins over $target_ps ps on the routed database"
for {set round 1} {$round <= $::env(ECO_ROUNDS) && [llength $violators]} {incr round} {
  foreach item $violators {
    puts [format "Slew ECO:   %s %.1f ps" [lindex $item 1] [lindex $item 2]]
  }
  if {![eco_round $block $violators $target_ps $dont_use $round]} {
    break
  }
  extract_routed
  set violators [over_target $block $target_ps]
  puts "Slew ECO: [llength $violators] driver pins over $target_ps ps after round $round"
}
foreach item $violators {
  puts [format "Slew ECO:   left %s %.1f ps" [lindex $item 1] [lindex $item 2]]
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
