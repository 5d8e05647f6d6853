# Port splits on the routed database
# Placement puts some of the engine's port buffers beside their logic, up to 85 um from their port on the block's
# edge, so that the buffer drives a long wire to the port. On the engine's extracted wires the slew at such a port,
# with the constraints' 10 fF port load, came to 384 ps on the installed kit and 410 ps on the updated one, against
# the 320 ps limit; the engine's own electrical check, which reports cell pins, did not show it. The top reads the
# engine through its timing view, which gives the slew at an output port from the port buffer's table at the
# wire's whole capacitance: on the updated kit two such ports came to 344 ps at the top. A larger port buffer does
# not cure it, since the wire's own resistance still leaves 313 ps with the largest one. This stage splits each
# such wire. For each output port whose slew, with the constraints' port load, exceeds ECO_SLEW_TARGET_PS at any
# corner, it puts a buffer halfway between the port's driver and the port, takes the smallest buffer whose port
# slew meets the target on the placement's wire estimate, legalizes the new buffers alone, routes the changed nets
# and extracts again. Routing the new wires can slow a neighbouring port (one went from 287 to 294 ps), so a second
# round splits such a port too, or takes the next size for a split already made. A port that is still over the
# target is reported. The kit update's ECO runs it at both levels after its routed timing repair. The original
# layouts do not run it (see the specification's section Port budgets).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. .. eco scripts eco_procs.tcl]
set ::eco_step_start [clock seconds]
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set target $::env(ECO_SLEW_TARGET_PS)
# Buffers tried at each split, smallest first, in the port buffers' own threshold flavour
set sizes {BUFx4f BUFx6f BUFx8 BUFx12}
define_process_corner -ext_model_index 0 X
eco_extract 5_route_ports.spef

# Output ports over the target, as {bterm slew_ps}
proc slow_ports {block target} {
  set result {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set port [get_ports -quiet [$bterm getName]]
    if {$port eq ""} {
      continue
    }
    set slew [get_property $port slew_max]
    if {$slew > $target} {
      lappend result [list $bterm $slew]
    }
  }
  return $result
}

proc rect_center {rect} {
  return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
}

# One round: split each slow port's wire, or take the next size for a split already made
proc split_round {block db slow sizes target round} {
  set reference [eco_snapshot $block]
  set reference_nets [eco_net_signatures $block]
  remove_fillers
  global_route -start_incremental
  set added {}
  foreach item $slow {
    lassign $item bterm slew
    set net [$bterm getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      error "Ports: [$bterm getName] has [llength $drivers] drivers, not one"
    }
    set driver [lindex $drivers 0]
    set driver_inst [$driver getInst]
    if {[string match port_split_* [$driver_inst getName]]} {
      # Split in an earlier round: the next size up, if there is one
      set size_index [lsearch $sizes [regsub {_ASAP7_75t_R$} [[$driver_inst getMaster] getName] ""]]
      if {$size_index < 0 || $size_index + 1 >= [llength $sizes]} {
        puts "Ports:   [$bterm getName]: [$driver_inst getName] has no larger size"
        continue
      }
      replace_cell [$driver_inst getName] [lindex $sizes [expr {$size_index + 1}]]_ASAP7_75t_R
      puts "Ports:   [$bterm getName]: [$driver_inst getName] resized to [[$driver_inst getMaster] getName]"
      continue
    }
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ stem
    set name port_split_[string trimright $stem _]
    set master [$db findMaster [lindex $sizes 0]_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "Ports: no master [lindex $sizes 0]_ASAP7_75t_R"
    }
    set buffer [odb::dbInst_create $block $master $name]
    if {$buffer eq "NULL"} {
      error "Ports: could not create $name"
    }
    set inner [odb::dbNet_create $block ${name}_in]
    if {$inner eq "NULL"} {
      error "Ports: could not create net ${name}_in"
    }
    # Halfway between the driver and the port
    lassign [rect_center [$driver_inst getBBox]] x0 y0
    lassign [rect_center [$bterm getBBox]] x1 y1
    $buffer setOrient R0
    $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $buffer setPlacementStatus PLACED
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    lappend added [list $name [$bterm getName] [$driver_inst getName] $slew]
  }
  eco_legalize "the port splits of round $round" $block $reference [dict create]

  # Size each new split on the placement's wire estimate
  if {[llength $added]} {
    estimate_parasitics -placement
    foreach item $added {
      lassign $item name port
      foreach size $sizes {
        replace_cell $name ${size}_ASAP7_75t_R
        if {[get_property [get_ports $port] slew_max] <= $target} {
          break
        }
      }
    }
    # A larger buffer can overlap its neighbours: legalize again
    eco_legalize "the sized port splits of round $round" $block $reference [dict create]
  }

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_ports_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  eco_route $block $reference_nets $route_args
  eco_extract 5_route_ports.spef
  foreach item $added {
    lassign $item name port driver slew
    set inst [$block findInst $name]
    puts [format "Ports:   %s %.1f ps to %.1f ps, %s (%s) from %s, input slew %.1f ps" $port $slew \
      [get_property [get_ports $port] slew_max] $name [[$inst getMaster] getName] $driver \
      [get_property [get_pins $name/A] slew_max]]
  }
  return [llength $added]
}

# Rounds until no port is over the target, or two of them
# Routing the new wires can move a neighbour's, so each round is judged on a fresh extraction.
set added 0
set slow [slow_ports $block $target]
puts "Ports: [llength $slow] output ports over $target ps with the constraints' port load"
for {set round 1} {$round <= 2 && [llength $slow]} {incr round} {
  incr added [split_round $block $db $slow $sizes $target $round]
  set slow [slow_ports $block $target]
  puts "Ports: [llength $slow] output ports over $target ps after round $round"
}
foreach item $slow {
  puts [format "Ports:   left %s %.1f ps" [[lindex $item 0] getName] [lindex $item 1]]
}
puts "Ports: $added wires split"
eco_report_slack "port splits"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
