# Metal-only ECO of a routed level

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
set ::eco_step_start [clock seconds]

# Read the routed start
load_design 5_metal_start.odb 5_metal_start.sdc
source_env_var_if_exists FASTROUTE_TCL
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Cell, place and orientation of every instance, fill included
proc metal_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}
set reference [metal_snapshot $block]
set reference_nets [eco_net_signatures $block]
define_process_corner -ext_model_index 0 X
eco_extract 5_metal_start.spef
eco_report_slack "start, extracted"

# Take a spare into use
# The named input pins, or all of them, leave the tie net, so that the change can drive them. A spare flop used as
# a plain register keeps SE and SI on the tie net, so that it stays out of the chains. Cells are never added,
# moved or resized here.
proc metal_take_spare {name {pins {}}} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match spare_g* $name]} {
    error "Metal ECO: no spare $name"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ([llength $pins] && $pin ni $pins)} {
      continue
    }
    set net [$iterm getNet]
    if {![string match spare_g*_lo [$net getName]]} {
      error "Metal ECO: $name/$pin is on [$net getName], not on a spare tie net"
    }
    # The database refuses to rewire a dont_touch cell or net, so both are released around the change.
    unset_dont_touch [get_cells $name]
    unset_dont_touch [get_nets [$net getName]]
    $iterm disconnect
    set_dont_touch [get_nets [$net getName]]
  }
  unset_dont_touch [get_cells $name]
  return $inst
}

# Spare inverter pair nearest a load pin
# Returns the names of both inverters of the nearest group whose pair is still tied.
proc metal_nearest_pair {load_pin} {
  set block [ord::get_db_block]
  lassign [split $load_pin /] inst_name pin_name
  set box [[$block findInst $inst_name] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_inv0$} [$inst getName] -> group]} {
      continue
    }
    set second [$block findInst spare_g${group}_inv1]
    if {[[$inst findITerm A] getNet] eq "NULL" || ![string match *_lo [[[$inst findITerm A] getNet] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [$inst getName] [$second getName]]
    }
  }
  if {$best eq {}} {
    error "Metal ECO: no spare inverter pair left"
  }
  puts [format "Metal ECO: %s and %s are %.1f um from %s" [lindex $best 1] [lindex $best 2] \
    [expr {[lindex $best 0] / double([[ord::get_db_tech] getDbUnitsPerMicron])}] $load_pin]
  return [lrange $best 1 2]
}

# Put two spare inverters in series ahead of one load pin
proc metal_inverter_pair {load_pin first second} {
  set block [ord::get_db_block]
  lassign [split $load_pin /] inst_name pin_name
  set load [[$block findInst $inst_name] findITerm $pin_name]
  set net [$load getNet]
  if {$net eq "NULL"} {
    error "Metal ECO: $load_pin is not connected"
  }
  set inner [odb::dbNet_create $block ${first}_out]
  set outer [odb::dbNet_create $block ${second}_out]
  [[metal_take_spare $first] findITerm A] connect $net
  [[$block findInst $first] findITerm Y] connect $inner
  [[metal_take_spare $second] findITerm A] connect $inner
  [[$block findInst $second] findITerm Y] connect $outer
  metal_report_pin "before" $load_pin
  $load disconnect
  $load connect $outer
  lappend ::metal_loads $load_pin
  puts "Metal ECO: $load_pin now behind $first and $second on [$net getName]"
}

# Setup and hold slack at one pin, over both corners
proc metal_report_pin {label pin} {
  set pin [get_pins $pin]
  puts [format "Metal ECO: %s: %s setup %.1f ps, hold %.1f ps" $label [get_full_name $pin] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
set ::metal_loads {}

# Apply the change list
# Global routing follows the edits from here, so that it can route the touched nets at the end.
global_route -start_incremental
source $::env(METAL_ECO_CHANGES)

# Check that the base layers are the start's
set current [metal_snapshot $block]
set changed {}
dict for {name record} $reference {
  if {![dict exists $current $name] || [dict get $current $name] ne $record} {
    lappend changed $name
  }
}
dict for {name record} $current {
  if {![dict exists $reference $name]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "Metal ECO: [llength $changed] instances differ from the start: [lrange $changed 0 4]"
}
puts "Metal ECO: all [dict size $reference] instances keep their cell, place and orientation"

# Route the changed nets
# Only their wires are taken up. No cell moves, so neither fill nor diodes are placed again, and antennas are
# mended with jumpers on the metal layers alone.
set touched 0
dict for {name pins} [eco_net_signatures $block] {
  if {[dict exists $reference_nets $name] && [dict get $reference_nets $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "Metal ECO: net $name to be routed"
  incr touched
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_metal_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "Metal ECO: nets left unrouted"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_metal_antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(REPORTS_DIR)/5_metal_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_metal_antenna.rpt]
}
puts "Metal ECO: $touched nets routed again, $antennas antenna violations"

# Time the result on extracted wires
eco_extract 5_metal.spef
eco_report_slack "metal ECO, extracted"
foreach pin $::metal_loads {
  metal_report_pin "after" $pin
}
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/5_metal_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/5_metal_hold.rpt
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || $antennas > 0} {
  error "Metal ECO: negative slack or antenna violations left, see the reports"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
