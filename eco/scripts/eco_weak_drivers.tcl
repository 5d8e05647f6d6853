# Weak drivers after the ECO
# The flow's repairs take the hold delay cells HB2xp67 to HB4xp67 as plain buffers too, and the slew stage cannot
# upsize them, because their kind has no larger cell. On the updated kit's wires one of them, a setup buffer of the
# top in front of an engine's boundary input, drove 440.6 ps against the 320 ps limit. This stage, after the slew
# stage, swaps each such driver that is still over ECO_SLEW_TARGET_PS for the smallest BUF of its threshold flavour
# that meets the target, legalizes the swapped cells alone and routes their nets again. Hold buffers, and every
# delay cell under the 320 ps limit, are left as they are, because a faster cell would take away the delay that
# the hold repair may have put there: swapping an engine port's input buffer (HB2xp67 at 293.5 ps) for a BUFx2 left
# the updated engine 2.3 ps of hold at that port. Any left over the target is reported.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
set ::eco_step_start [clock seconds]
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set target $::env(ECO_SLEW_TARGET_PS)
set slew_limit 320
define_process_corner -ext_model_index 0 X
eco_extract 5_route_weak.spef

# Delay cells that drive over the target
proc weak_drivers {block target} {
  set result {}
  foreach inst [$block getInsts] {
    if {![regexp {^HB[0-9]xp67_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/Y"]
    if {$pin != "" && [get_property $pin slew_max] > $target} {
      lappend result [list $inst $vt [get_property $pin slew_max]]
    }
  }
  return $result
}

set weak [weak_drivers $block $target]
puts "Weak drivers: [llength $weak] delay cells drive over $target ps"
set swapped 0
if {[llength $weak]} {
  set reference [eco_snapshot $block]
  set reference_nets [eco_net_signatures $block]
  remove_fillers
  global_route -start_incremental
  foreach item $weak {
    lassign $item inst vt slew
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
      puts [format "Weak drivers:   %s (%s) %.1f ps, a hold buffer, left" $name [[$inst getMaster] getName] $slew]
      continue
    }
    if {$slew <= $slew_limit} {
      puts [format "Weak drivers:   %s (%s) %.1f ps, under the %d ps limit, left" $name [[$inst getMaster] getName] \
        $slew $slew_limit]
      continue
    }
    set from [[$inst getMaster] getName]
    foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
      set cell BUFx${size}_ASAP7_75t_$vt
      if {[get_lib_cells -quiet */$cell] == ""} {
        continue
      }
      replace_cell $name $cell
      if {[get_property [get_pins $name/Y] slew_max] <= $target} {
        break
      }
    }
    incr swapped
    puts [format "Weak drivers:   %s %s to %s, %.1f ps to %.1f ps on the present wire" $name $from \
      [[$inst getMaster] getName] $slew [get_property [get_pins $name/Y] slew_max]]
  }
  if {$swapped} {
    eco_legalize "the swapped drivers" $block $reference [dict create]
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_weak_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty OR_SEED]} {
      lappend route_args -or_seed $::env(OR_SEED)
    }
    eco_route $block $reference_nets $route_args
    eco_extract 5_route_weak.spef
  } else {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
  }
  foreach item [weak_drivers $block $target] {
    puts [format "Weak drivers:   left %s (%s) %.1f ps" [[lindex $item 0] getName] \
      [[[lindex $item 0] getMaster] getName] [lindex $item 2]]
  }
}
puts "Weak drivers: $swapped swapped"
eco_report_slack "weak drivers"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
