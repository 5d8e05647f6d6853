# Engine views for the top

# Load one corner alone
# With several corners loaded, every view would take the slow clock-to-output and hide hold misses at the top.
if {[llength $::env(CORNERS)] != 1} {
  error "write the views one corner at a time, not for '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# Read constraints without driving cells
# A driving cell on clk would be counted into every arc of the view.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time a routed engine on its extracted wires and its own tree
# The views then carry the tree's insertion, which the top's tree is balanced against.
if {$::env(ABSTRACT_SOURCE) == "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

set out $::env(ABSTRACT_DIR)
file mkdir $out
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner $out/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner == $::env(ABSTRACT_LEF_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
