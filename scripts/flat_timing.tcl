# Flat timing of the top with every engine copy

source $::env(FLAT_SETTINGS)
set corner $flat(corner)
set out $flat(out)
set_thread_count $flat(threads)

# Settings of the timer itself, where the timer needs any
if {[info exists ::env(FLAT_TIMER_SETUP)]} {
  source $::env(FLAT_TIMER_SETUP)
}

# Read the views and both levels
foreach library $flat(liberty) {
  read_liberty $library
}
foreach netlist $flat(netlists) {
  read_verilog $netlist
}
link_design $flat(top)
puts "flat: linked $flat(top), [llength [get_cells -hierarchical *]] instances"

# Parasitics of each engine copy, then of the top
set copies [get_cells -filter "ref_name == $flat(block)"]
if {[llength $copies] == 0} {
  error "flat: no instance of $flat(block) in $flat(top)"
}
if {$flat(block_spef) ne ""} {
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $flat(block_spef)
  }
}
if {$flat(top_spef) ne ""} {
  read_spef $flat(top_spef)
}
puts "flat: [llength $copies] copies of $flat(block)"

# Drivers still without parasitics
report_parasitic_annotation -report_unannotated > $out/annotation_$corner.txt
set stream [open $out/annotation_$corner.txt]
set lines [split [read $stream] \n]
close $stream
set section ""
set counts [dict create]
set listed [dict create whole {} partial {}]
foreach line $lines {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count part]} {
    set section [expr {$part eq "" ? "whole" : "partial"}]
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } elseif {[string trim $line] ne ""} {
    error "flat: cannot read the annotation report line '$line'"
  }
}
foreach section {whole partial} {
  if {![dict exists $counts $section]} {
    error "flat: the annotation report gives no $section count"
  }
  if {[dict get $counts $section] != [llength [dict get $listed $section]]} {
    error "flat: the annotation report counts [dict get $counts $section] $section drivers but lists [llength [dict get $listed $section]]"
  }
}

# Only a driver with loads needs a wire; unloaded outputs such as a full adder's CON have none.
set bare {}
foreach name [dict get $listed whole] {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "flat: no pin or port $name in the design"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
set partial [dict get $listed partial]
puts "flat: $corner [llength $bare] loaded drivers without parasitics, [llength $partial] with them in part"

# Constraints of the top, then the settings that sign-off adds
# Before the clock tree is built the clocks stay ideal, as the flow times them there.
set ::clock_tree_built [expr {!$flat(ideal)}]
foreach sdc $flat(sdc) {
  read_sdc $sdc
}
if {!$flat(ideal)} {
  set_propagated_clock [all_clocks]
}

# The kit gives the SRAMs a typical view only, so derate them by 10% as each engine's own constraints do.
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256}]
if {[llength $memories]} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
}

# Slack of the whole design
set figures [open $out/figures_$corner.txt w]
puts $figures "corner $corner"
puts $figures "clocks [expr {$flat(ideal) ? "ideal" : "propagated"}]"
puts $figures "annotation [llength $bare] [llength $partial] [lindex [concat $bare $partial none] 0]"
foreach {side delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  set total [sta::total_negative_slack -$delay]
  puts $figures "$side [format %.1f $worst] [format %.1f $total]"
  puts "flat: $corner $side worst [format %.1f $worst] ps, total negative [format %.1f $total] ps"
  report_checks -path_delay $delay -group_path_count 5 -fields {slew capacitance} -digits 1 > $out/${side}_$corner.rpt
}

# Worst paths through the engine boundaries, into and out of the copies
set inward {}
set outward {}
foreach copy $copies {
  foreach pin [get_pins -of_objects $copy] {
    set name [get_property $pin name]
    if {[string match scan_* $name] || $name eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inward $pin
    } else {
      lappend outward $pin
    }
  }
}
foreach {side delay} {setup max hold min} {
  foreach {direction pins} [list into $inward out_of $outward] {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts $figures "boundary $side $direction none"
      continue
    }
    set end [lindex $ends 0]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    puts $figures "boundary $side $direction [format %.1f [get_property $end slack]] $from $to"
    report_checks -through $pins -path_delay $delay -group_path_count 5 -digits 1 > $out/boundary_${side}_${direction}_$corner.rpt
  }
}

# Clock arrival at every flop and macro
# Clock gates are left out because they are no sinks of the tree.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks 0
  set macros 0
  set earliest {}
  set latest {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    incr sinks
    if {[string match fakeram* $cell]} {
      incr macros
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  if {$sinks == 0} {
    puts $figures "clock $name sinks 0"
    continue
  }
  puts $figures "clock $name sinks $sinks macros $macros earliest [format %.1f [lindex $earliest 0]] [lindex $earliest 1] latest [format %.1f [lindex $latest 0]] [lindex $latest 1]"
  if {$flat(ideal)} {
    puts "flat: $corner clock $name is ideal, so its arrivals at $sinks sinks mean nothing"
  } else {
    puts "flat: $corner clock $name reaches $sinks sinks ($macros macros) from [format %.1f [lindex $earliest 0]] to [format %.1f [lindex $latest 0]] ps"
  }
}
puts $figures "end"
close $figures
