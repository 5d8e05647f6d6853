# Synthesis of one level

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read libraries, standard cells first for the time unit
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SET_RC_TCL)

# Bar cells
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep registers as written
# Sign-off's RTL comparison pairs registers by name and polarity, so none may be merged, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Synthesize
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
