# Placement reports

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PLACE_STAGE)
load_design $stage.odb [file tail [lindex [find_sdc_file $stage.odb] 1]]
estimate_parasitics -placement

set out $::env(PLACE_REPORT_DIR)
file mkdir $out
file delete $out/summary.txt
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Count cells by kind and flavour
set counts [dict create all 0 flops 0 scan 0 L 0 R 0 SL 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    continue
  }
  dict incr counts all
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  }
  if {[string match SDF* $name]} {
    dict incr counts scan
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set die [$block getDieArea]

set summary [open $out/summary.part w]
puts $summary [format "die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "cells %d" [dict get $counts all]]
puts $summary [format "flops %d" [dict get $counts flops]]
puts $summary [format "scan_flops %d" [dict get $counts scan]]
puts $summary [format "macros %d" [dict get $counts macros]]
foreach vt {L R SL} {
  puts $summary [format "vt_%s %d %.1f%%" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / max(1, [dict get $counts all])}]]
}
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
close $summary

# Report the worst paths
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out/worst_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $out/worst_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Summarize each worst path
# Depth counts the cells between the launching and the capturing pin.
set paths [open $out/path_depth.txt w]
puts $paths [format "%-8s %-6s %-70s %s" slack depth start end]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set first [$start instance]
  set last [$end instance]
  set between {}
  foreach point [get_property $path_end points] {
    set inst [[get_property $point pin] instance]
    if {$inst != "NULL" && $inst != $first && $inst != $last && [lsearch -exact $between $inst] < 0} {
      lappend between $inst
    }
  }
  puts $paths [format "%-8.1f %-6d %-70s %s" [get_property $path_end slack] [llength $between] \
    [get_full_name $start] [get_full_name $end]]
}
close $paths

# Check constraints, macros and supplies
set faults {}
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out/unconstrained.txt
set text [read [open $out/unconstrained.txt]]
if {[regexp -nocase {(\d+) unconstrained endpoint} $text -> unconstrained] && $unconstrained > 0} {
  lappend faults "$unconstrained unconstrained endpoints"
}
if {[regexp -nocase {(\d+) (unclocked register|register.*no clock)} $text -> unclocked] && $unclocked > 0} {
  lappend faults "$unclocked registers without a clock"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] != "FIRM"} {
      lappend faults "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro [$inst getName] lies outside the core"
    }
    foreach other [$block getInsts] {
      if {$other != $inst && [[$other getMaster] isBlock] && [string compare [$inst getName] [$other getName]] < 0} {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
          lappend faults "macros [$inst getName] and [$other getName] overlap"
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# Check cells on the rails only once they are legal
set grid_options {}
if {$stage != "3_place"} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend faults "power grid of $net: $message"
  }
}

# Write the views for pictures and equivalence
write_def $out/$::env(DESIGN_NAME).def
write_verilog -remove_cells {TAPCELL*} $out/$::env(DESIGN_NAME).v

set count [llength $faults]
foreach fault [lrange $faults 0 19] {
  puts "Placement check: $fault"
}
if {$count > 0} {
  error "placement check failed with $count faults"
}
puts "Placement check: constraints, macros and supplies clean"

# Publish the summary last, so that a failed check leaves no up-to-date target
file rename -force $out/summary.part $out/summary.txt
puts [read [open $out/summary.txt]]
