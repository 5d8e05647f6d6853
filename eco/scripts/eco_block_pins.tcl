# Engine output pins after the top's ECO
# The slew stage and the ECO's last repairs judge the drivers among the top's own cells, but an engine's output pin
# is driven from inside the engine, through its timing view. On the updated kit's wires 16 pins on such nets broke
# the 320 ps slew limit, up to 344 ps at u_engine3/bnd_bwd_out[19], whose net runs far to its first repeater. For
# each engine output pin whose slew is over ECO_SLEW_TARGET_PS, this stage puts a buffer at the pin, which then sees
# only that buffer's input, legalizes the new cells alone and routes the changed nets again.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
set ::eco_step_start [clock seconds]
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set target $::env(ECO_SLEW_TARGET_PS)
set cell $::env(ECO_PIN_BUFFER)
define_process_corner -ext_model_index 0 X
eco_extract 5_route_pins.spef

# Output pins of hardened blocks whose slew is over the target, as {iterm slew}
proc slow_block_pins {block target} {
  set result {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin != "" && [get_property $pin slew_max] > $target} {
        lappend result [list $iterm [get_property $pin slew_max]]
      }
    }
  }
  return $result
}

set slow [slow_block_pins $block $target]
puts "Block pins: [llength $slow] engine output pins over $target ps"
if {[llength $slow]} {
  set reference [eco_snapshot $block]
  set reference_nets [eco_net_signatures $block]
  remove_fillers
  global_route -start_incremental
  foreach item $slow {
    lassign $item iterm slew
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net [get_nets -of_objects [get_pins $name]] -buffer_cell $cell -location [list $x $y] \
      -buffer_name eco_pin_buffer -net_name eco_pin_net
    puts [format "Block pins:   %s %.1f ps, buffered by %s at (%.2f, %.2f)" $name $slew $cell $x $y]
  }
  eco_legalize "the pin buffers" $block $reference [dict create]
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_pins_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  eco_route $block $reference_nets $route_args
  eco_extract 5_route_pins.spef
  foreach item [slow_block_pins $block $target] {
    lassign $item iterm slew
    puts [format "Block pins:   left %s/%s %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
  }
}
eco_report_slack "block pins"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
