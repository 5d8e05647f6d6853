# Routed layout reports

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set out $::env(FINAL_REPORT_DIR)
file mkdir $out

# Read the extracted wires and the functional constraints
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# Count cells by flavour
set block [ord::get_db_block]
set counts [dict create all 0 L 0 R 0 SL 0 clock 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] != "CORE"} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  dict incr counts all
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
}

# Measure the tree at each corner
set summary [open $out/summary.txt w]
puts $summary [format "cells %d" [dict get $counts all]]
foreach vt {L R SL} {
  puts $summary [format "vt_%s %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / [dict get $counts all]}]]
}
foreach scene [sta::scenes] {
  set corner [$scene name]
  puts $summary [format "%s setup_wns_ps %.1f" $corner [worst_slack -max -scene $corner]]
  puts $summary [format "%s setup_tns_ps %.1f" $corner [total_negative_slack -max -scene $corner]]
  puts $summary [format "%s hold_wns_ps %.1f" $corner [worst_slack -min -scene $corner]]
  puts $summary [format "%s hold_tns_ps %.1f" $corner [total_negative_slack -min -scene $corner]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies [dict create flops {} macros {}]
    set extremes [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[regexp {^(fakeram|det_engine)} $master]} {
        set kind macros
      } elseif {[string match ICG* $master]} {
        continue
      } else {
        set kind flops
      }
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {[regexp "\\($name \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
        dict lappend latencies $kind [expr {($early + $late) / 2.0}]
        dict lappend extremes $kind [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
      }
    }
    dict for {kind values} $latencies {
      if {![llength $values]} {
        continue
      }
      set sorted [lsort -real -index 0 [dict get $extremes $kind]]
      puts $summary [format "%s %s %s latency_ps %.1f to %.1f skew_ps %.1f sinks %d first %s last %s" $corner $name \
        $kind [lindex $sorted 0 0] [lindex $sorted end 0] [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}] \
        [llength $values] [lindex $sorted 0 1] [lindex $sorted end 1]]
      if {$kind == "macros"} {
        foreach item $sorted {
          puts $summary [format "%s %s macro %s latency_ps %.1f" $corner $name [lindex $item 1] [lindex $item 0]]
        }
      }
    }
  }
}
close $summary

report_checks -path_delay max -group_path_count 10 -digits 1 > $out/worst_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/worst_hold.txt
report_clock_skew -digits 1 > $out/clock_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
puts [read [open $out/summary.txt]]
