# Timing repair on the routed database
# Before routing, hold is repaired to a small margin only (HOLD_SLACK_MARGIN). Routing then moves clock and data
# wires by a few ps either way, so this stage extracts the routed wires and repairs hold at the fast corner to
# ROUTED_HOLD_MARGIN_PS and setup at the slow corner to ROUTED_SETUP_MARGIN_PS, with laypnr's
# repair_routed_timing: it inserts or sizes cells, legalizes them, routes the changed nets and extracts again, and
# takes back a round that makes timing worse. It makes no design repair (-skip_design): the slew stage that follows
# repairs the drivers that break a limit, and the design repair here had added about 600 buffers to the top for
# sharper edges over the engines, which no limit asks for, and 458 to the ECO top, which broke its 4% budget. The
# loader sets no dont_use list, so the flow's is set here: without it the repair took SLVT and fractional-drive
# cells that the layout keeps out. scan_en is left free, as in the clock tree stage, so that the shift paths are
# repaired too. The SRAMs' clock wires are timed as sign-off reads them (SRAM_CLOCK_DERATE_TCL). Fill is taken out
# first and put back after. The database as routed is kept as 5_route_pre_repair.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source_env_var_if_exists SRAM_CLOCK_DERATE_TCL
orfs_write_db $::env(RESULTS_DIR)/5_route_pre_repair.odb
set block [ord::get_db_block]

proc hold_buffer_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

proc report_state {block label} {
  puts [format "Routed repair: %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), %d hold buffers" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::total_negative_slack -min] [hold_buffer_count $block]]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_state $block before

remove_fillers
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
# ROUTED_SETUP_REPAIR_ARGS, where set, are options of the setup repair: the kit-update ECO of the top sizes cells
# only, since each buffer counts against its change budget.
set repair_args {}
if {[env_var_exists_and_non_empty ROUTED_SETUP_REPAIR_ARGS]} {
  set repair_args [list -repair_args $::env(ROUTED_SETUP_REPAIR_ARGS)]
}
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN_PS) -setup_margin $::env(ROUTED_SETUP_MARGIN_PS) \
  -skip_design -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $route_args {*}$repair_args
if {![design_is_routed]} {
  error "Routed repair: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_state $block after
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/5_3_repair_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/5_3_repair_hold.rpt
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
