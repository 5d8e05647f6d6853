# Kit-update ECO of a routed level

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
set ::eco_step_start [clock seconds]
set eco_start [clock seconds]

# Read the start database on the updated kit
load_design 5_eco_start.odb 5_eco_start.sdc
source_env_var_if_exists FASTROUTE_TCL
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
puts "ECO: wire RC from [file normalize $::env(PLATFORM_DIR)/setRC.tcl]"
puts "ECO: extraction rules [file normalize $::env(RCX_RULES)]"
set block [ord::get_db_block]
set db [ord::get_db]

# Keep the start as the reference
set reference [eco_snapshot $block]
set reference_nets [eco_net_signatures $block]
set logical 0
dict for {name record} $reference {
  if {![lindex $record 3]} {
    incr logical
  }
}
set budget [expr {int($logical * $::env(ECO_CHANGE_PERCENT) / 100.0)}]
puts "ECO: start holds $logical instances without fill and taps, so $budget may change beyond the replacements"
define_process_corner -ext_model_index 0 X
eco_extract 5_eco_start.spef
eco_report_slack "start, extracted"
eco_step_done read

# Find the banned instances
set banned_file [open $::env(ECO_BANNED)]
set banned_masters [dict create]
while {[gets $banned_file line] >= 0} {
  if {[regexp {^([A-Za-z0-9_]+)\s} $line -> name]} {
    dict set banned_masters $name 1
  }
}
close $banned_file
if {![dict size $banned_masters]} {
  error "ECO: no banned cells in $::env(ECO_BANNED)"
}
set table [eco_read_table $::env(ECO_TABLE)]
set banned_insts {}
set missing [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $banned_masters $master]} {
    lappend banned_insts [$inst getName]
    if {![dict exists $table $master]} {
      dict incr missing $master
    }
  }
}
puts "ECO: [llength $banned_insts] banned instances in the start"
dict for {master count} $missing {
  puts "ECO: no replacement for $master ($count instances)"
}
if {[dict size $missing] && !$::env(ECO_PARTIAL_TABLE)} {
  error "ECO: the table misses [dict size $missing] banned cells"
}

# Read the room around the banned instances
remove_fillers
eco_free_sites $block $banned_insts 5
eco_step_done density

# Replace the banned instances
# Global routing follows the edits from here, so that it can route the touched nets at the end.
global_route -start_incremental
set replacements [dict create]
set swapped 0
set rebuilt 0
foreach name $banned_insts {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $table $master]} {
    continue
  }
  lassign [dict get $table $master] kind cells
  if {$kind eq "swap"} {
    set new_master [$db findMaster $cells]
    if {$new_master eq "NULL" || ![$inst swapMaster $new_master]} {
      error "ECO: could not swap $name to $cells"
    }
    dict set replacements $name 1
    incr swapped
  } else {
    set pin_nets [eco_pin_nets $inst]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set created [eco_rebuild $block $name $master $orient $x $y $pin_nets $cells]
    dict set replacements $name 1
    foreach cell $created {
      dict set replacements $cell 1
    }
    incr rebuilt
  }
}
global_connect
puts "ECO: $swapped instances swapped, $rebuilt rebuilt"
eco_step_done replace

# Legalize the new cells among the locked old ones
eco_legalize "the replacement" $block $reference $replacements
global_route -end_incremental
eco_report_changes "the replacement" $block $reference $replacements $budget
eco_step_done legalize
orfs_write_db $::env(RESULTS_DIR)/5_eco_1_replaced.odb

# Time the touched nets on their global routes and the others on their extracted wires
eco_estimate $block $reference_nets
eco_report_slack "replacement, global routes and extracted wires"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/5_eco_replaced_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/5_eco_replaced_hold.rpt

# Keep the clock network as it is
# The top's tree is balanced against the engine's insertion, so repair must not resize or buffer it.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $clock_cells]
puts "ECO: [llength $clock_cells] clock network cells kept"

# Repair on the replacement cells alone
# Every other instance is dont_touch and locked here, so the repair can only size replacements, which costs no
# budget. The lock is needed too, because the resizer otherwise pushes dont_touch cells aside to make room.
set locked [eco_lock $block $reference $replacements]
set others {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $replacements $name] && ![[$inst getMaster] isFiller] && [[$inst getMaster] getType] eq "CORE"} {
    lappend others $name
  }
}
set_dont_touch [get_cells $others]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_last_gasp
eco_report_slack "sizing the replacements"
eco_report_changes "sizing the replacements" $block $reference $replacements $budget
unset_dont_touch [get_cells $others]
eco_unlock $locked
eco_step_done size

# Repair design limits and setup within the budget
# Design repair runs only where a limit is broken. Over hardened blocks it also buffers nets for sharper edges,
# which no limit asks for and which took 375 buffers at the top.
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
puts "ECO: $limits slew, capacitance and fanout violations before design repair"
if {$limits > 0} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
}
set used [eco_report_changes "design repair" $block $reference $replacements $budget]
eco_repair_setup $::env(ECO_SETUP_MARGIN)
eco_report_slack "setup repair"
set used [eco_report_changes "setup repair" $block $reference $replacements $budget]
eco_step_done setup

# Repair hold with what is left of the budget
eco_repair_hold $block [expr {$budget - $used}] $::env(ECO_HOLD_MARGIN)
eco_report_slack "hold repair"
eco_report_changes "hold repair" $block $reference $replacements $budget
unset_dont_touch [get_cells $clock_cells]
eco_step_done hold
orfs_write_db $::env(RESULTS_DIR)/5_eco_2_repaired.odb

# Legalize what the repair changed, and route every net whose pins changed or moved
global_route -start_incremental
eco_legalize "the repair" $block $reference $replacements
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
eco_route $block $reference_nets $route_args

# Time the routed ECO on extracted wires
eco_extract 5_eco.spef
eco_report_slack "routed ECO, extracted"
eco_step_done extract

# Repair what is left on the extracted wires, and route again
# Detailed routes can end longer than their global routes, so a few paths may miss. The repair here aims at zero
# slack, since the wires are final. A driver over its slew or capacitance limit is left to the slew ECO that
# follows, which resizes that driver alone: design repair here, called for one slew violation at the top, also
# buffered 185 nets over the engines for sharper edges that no limit asks for.
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_eco_limits.rpt
puts "ECO: $limits slew and capacitance violations on the extracted wires, left to the slew ECO"
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  set_dont_touch [get_cells $clock_cells]
  eco_repair_setup 0
  set used [eco_report_changes "repair on extracted wires" $block $reference $replacements $budget]
  eco_repair_hold $block [expr {$budget - $used}] 0
  unset_dont_touch [get_cells $clock_cells]
  remove_fillers
  eco_legalize "the repair on extracted wires" $block $reference $replacements
  eco_route $block $reference_nets $route_args
  eco_extract 5_eco.spef
  eco_report_slack "repair on extracted wires, extracted"
  eco_step_done repair_extracted
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/5_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/5_eco_hold.rpt

# Record the changes and check the rules of the ECO
set changes [eco_changes $block $reference $replacements]
set record [open $::env(RESULTS_DIR)/5_eco_changes.tsv w]
puts $record "# instance\tclass\tstart master\tfinal master"
dict for {class names} $changes {
  foreach name $names {
    set inst [$block findInst $name]
    set start_master [expr {[dict exists $reference $name] ? [lindex [dict get $reference $name] 0] : "-"}]
    set final_master [expr {$inst ne "NULL" ? [[$inst getMaster] getName] : "-"}]
    puts $record "$name\t$class\t$start_master\t$final_master"
  }
}
close $record
set used [eco_report_changes "routing" $block $reference $replacements $budget]
set left_banned 0
foreach inst [$block getInsts] {
  if {[dict exists $banned_masters [[$inst getMaster] getName]]} {
    incr left_banned
  }
}
puts "ECO: $left_banned banned instances left"
puts "ECO: done in [expr {[clock seconds] - $eco_start}] s"

orfs_write_db $::env(RESULTS_DIR)/5_eco_3_routed.odb
set faults {}
if {$used > $budget} {
  lappend faults "$used changes beyond the replacements, over the budget of $budget"
}
if {$left_banned > 0 && !$::env(ECO_PARTIAL_TABLE)} {
  lappend faults "$left_banned banned instances left"
}
if {$setup_slack < 0 || $hold_slack < 0} {
  lappend faults [format "setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]
}
if {[llength $faults]} {
  error "ECO: [join $faults {; }], see 5_eco_3_routed.odb"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
