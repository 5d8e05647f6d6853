# Routed level timed with one set of rules

set level $::env(TRIAL_LEVEL)
set corner $::env(TRIAL_CORNER)
set spef $::env(TRIAL_SPEF)
set reports $::env(TRIAL_REPORTS)
file mkdir $reports

# Read the layout with the copy's LEFs
foreach lef $::env(TRIAL_LEFS) {
  read_lef $lef
}
read_def $::env(TRIAL_DEF)
foreach library $::env(TRIAL_LIBS) {
  read_liberty $library
}

# Extract, or take the parasitics of an earlier session
# Only the SS session extracts. The rules hold one process corner, so FF reads the same wires.
if {$::env(TRIAL_RULES) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(TRIAL_RULES)
  write_spef $spef
  puts "trial: $level extracted with $::env(TRIAL_RULES)"
}
read_spef $spef

# Read the level's constraints behind the tree
set ::clock_tree_built 1
source $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]

# Write the slack figures
set figures [open $::env(TRIAL_FIGURES) w]
puts $figures [format "%s %s setup_wns_ps %.1f" $level $corner [sta::worst_slack -max]]
puts $figures [format "%s %s setup_tns_ps %.1f" $level $corner [sta::total_negative_slack -max]]
puts $figures [format "%s %s hold_wns_ps %.1f" $level $corner [sta::worst_slack -min]]
puts $figures [format "%s %s hold_tns_ps %.1f" $level $corner [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt

# Measure the clock's late arrival at each flop and macro
# Clock gates are no sinks of the tree, so they are left out.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create flops {} macros {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set kind [expr {[regexp {^(fakeram|det_engine)} $master] ? "macros" : "flops"}]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    dict lappend arrivals $kind [list $arrival [get_full_name $pin]]
  }
  dict for {kind found} $arrivals {
    if {![llength $found]} {
      continue
    }
    set sorted [lsort -real -index 0 $found]
    puts $figures [format "%s %s %s %s insertion_ps %.1f to %.1f sinks %d latest %s" $level $corner $name $kind \
      [lindex $sorted 0 0] [lindex $sorted end 0] [llength $sorted] [lindex $sorted end 1]]
  }
}
puts $figures end
close $figures
puts "trial: $level at $corner written to $::env(TRIAL_FIGURES)"
