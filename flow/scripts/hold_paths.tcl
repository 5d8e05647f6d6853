# Hold paths at the fast corner, by class
# Reads one saved stage of a level (HOLD_STAGE, as 4_cts or 6_final) and times it at the fast corner: on placement
# estimates before routing, on the routed wires' SPEF after. Each end that misses HOLD_PATHS_SLACK_PS or less on its
# worst path is put in a class: a scan shift between flops of one clock leaf, a scan hop between leaves of one clock
# root, a scan hop between the gated and the free clock root, a functional input of a register, an SRAM input, or a
# port. For each end the delay of the hold buffers on its worst path is summed, and the slack less that delay stands
# for what the end would have without them. Both mode's shift paths are timed, since scan_en is left free.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_STAGE).odb $::env(HOLD_STAGE).sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
if {$::env(HOLD_STAGE) == "6_final"} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
  }
  set wires "routed wires (SPEF)"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
set block [ord::get_db_block]
set limit_ps $::env(HOLD_PATHS_SLACK_PS)

# Hold buffers by name, as the repair names them
set hold_insts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold_insts [$inst getName] [[$inst getMaster] getName]
  }
}

# The net that clocks an instance's clock pin, and the clock root behind it
# The root is the clock gate's output for a gated register and the clock port for a free one.
proc clock_pin_of {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm != "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] != "POWER" &&
          [[$iterm getMTerm] getSigType] != "GROUND"} {
        set next [$iterm getNet]
      }
    }
    if {$next == "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc early_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin == ""} {
    return ""
  }
  return [get_property $pin arrival_min_rise]
}

# Worst hold path of every end under the slack limit
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit_ps -corner fast]
set classes {scan_same_leaf scan_leaf_to_leaf scan_gate_crossing functional macro_input port}
foreach class $classes {
  dict set stats $class [dict create ends 0 buffered 0 buffers 0 slack {} bare {} skew {}]
}
set out [open $::env(HOLD_PATHS_REPORT) w]
puts $out "# end\tclass\tslack_ps\thold_buffers\tbuffer_delay_ps\tslack_without_ps\tlaunch_clock_ps\tcapture_clock_ps"
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  set slack [get_property $path slack]

  # Delay of the hold buffers on the path
  set buffers 0
  set delay 0.0
  set last_in ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      continue
    }
    if {![dict exists $hold_insts $inst_name]} {
      continue
    }
    if {$pin_name == "A"} {
      set last_in [get_property $point arrival]
    } elseif {$last_in != ""} {
      set delay [expr {$delay + [get_property $point arrival] - $last_in}]
      incr buffers
      set last_in ""
    }
  }

  # Class of the end
  set end_inst ""
  set start_inst ""
  regexp {^(.*)/([^/]+)$} $end_name -> end_inst end_term
  regexp {^(.*)/([^/]+)$} $start_name -> start_inst start_term
  set end_db [expr {$end_inst == "" ? "NULL" : [$block findInst $end_inst]}]
  set start_db [expr {$start_inst == "" ? "NULL" : [$block findInst $start_inst]}]
  set launch ""
  set capture ""
  if {$end_db == "NULL" || $start_db == "NULL"} {
    set class port
  } elseif {[[$end_db getMaster] isBlock]} {
    set class macro_input
  } elseif {$end_term == "SI"} {
    set end_clock [clock_pin_of $end_db]
    set start_clock [clock_pin_of $start_db]
    if {$start_clock == "NULL" || $end_clock == "NULL"} {
      set class port
    } elseif {[$end_clock getNet] == [$start_clock getNet]} {
      set class scan_same_leaf
    } elseif {[clock_root_of [$end_clock getNet]] == [clock_root_of [$start_clock getNet]]} {
      set class scan_leaf_to_leaf
    } else {
      set class scan_gate_crossing
    }
  } else {
    set class functional
  }
  if {$start_db != "NULL" && [clock_pin_of $start_db] != "NULL"} {
    set launch [early_arrival [clock_pin_of $start_db]]
  }
  if {$end_db != "NULL" && [clock_pin_of $end_db] != "NULL"} {
    set capture [early_arrival [clock_pin_of $end_db]]
  }
  set bare [expr {$slack - $delay}]
  set entry [dict get $stats $class]
  dict incr entry ends
  if {$buffers} {
    dict incr entry buffered
    dict incr entry buffers $buffers
  }
  dict lappend entry slack $slack
  dict lappend entry bare $bare
  if {$launch != "" && $capture != ""} {
    dict lappend entry skew [expr {$capture - $launch}]
  }
  dict set stats $class $entry
  puts $out [format "%s\t%s\t%.1f\t%d\t%.1f\t%.1f\t%s\t%s" $end_name $class $slack $buffers $delay $bare \
    [expr {$launch == "" ? "-" : [format %.1f $launch]}] [expr {$capture == "" ? "-" : [format %.1f $capture]}]]
}
close $out

# Summary by class
proc quantile {values share} {
  if {![llength $values]} {
    return "-"
  }
  set sorted [lsort -real $values]
  return [format %.1f [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]]
}
proc count_below {values limit} {
  set count 0
  foreach value $values {
    if {$value < $limit} {
      incr count
    }
  }
  return $count
}
puts "Hold paths: $::env(DESIGN_NAME) $::env(HOLD_STAGE) at the fast corner on $wires, scan_en free"
puts "Hold paths: [dict size $hold_insts] hold buffers in the design; ends with worst hold slack under $limit_ps ps"
puts [format "Hold paths: %-19s %6s %8s %8s %9s %9s %9s %8s %8s %8s %8s %8s" class ends buffered buffers "slack min" \
  "bare min" "bare med" "bare<0" "bare<5" "skew p5" "skew med" "skew p95"]
foreach class $classes {
  set entry [dict get $stats $class]
  puts [format "Hold paths: %-19s %6d %8d %8d %9s %9s %9s %8d %8d %8s %8s %8s" $class [dict get $entry ends] \
    [dict get $entry buffered] [dict get $entry buffers] [quantile [dict get $entry slack] 0] \
    [quantile [dict get $entry bare] 0] [quantile [dict get $entry bare] 0.5] \
    [count_below [dict get $entry bare] 0] [count_below [dict get $entry bare] 5] \
    [quantile [dict get $entry skew] 0.05] [quantile [dict get $entry skew] 0.5] [quantile [dict get $entry skew] 0.95]]
}
puts "Hold paths: bare = slack less the delay of the hold buffers on the path; skew = capture less launch clock"
