# Hand-off views of a routed level

# Load one corner alone
# With several corners loaded, the timing view would take the slow clock-to-output at every corner.
if {[llength $::env(CORNERS)] != 1} {
  error "write the views one corner at a time, not for '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set out $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
file mkdir $out
if {$::env(VIEW_KIND) == "timing"} {
  write_timing_model -scene $view_corner -library_name ${name}_$view_corner $out/${name}_$view_corner.lib
  puts "Views: $out/${name}_$view_corner.lib"
} else {
  write_sdc -no_timestamp $out/${name}_$::env(VIEW_MODE).sdc
  puts "Views: $out/${name}_$::env(VIEW_MODE).sdc"
}
