# det_engine functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1176 [get_ports clk]

# Uncertainty and derates
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memory derates
# The kit gives the SRAMs a typical view only, so their delays are derated by 10% each way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Mode
# Scan shift is off in this mode, so the scan muxes and the clock gate's test enable pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port slew limit
# The specification's 320 ps slew limit is set on the ports too, because a port has no limit of its own in
# Liberty and the electrical check reads a port's limit from here.
set_max_transition 320 [all_inputs]
set_max_transition 320 [all_outputs]

# Reference point
set spine [at_mean_arrival clk]

# Reset and control from the scheduler
set_input_delay {*}$spine -max 500 [get_ports {rst_n ctl_* cfg_*}]
set_input_delay {*}$spine -min 0 [get_ports {rst_n ctl_* cfg_*}]
set_output_delay {*}$spine -max 500 [get_ports {sts_*}]
set_output_delay {*}$spine -min 0 [get_ports {sts_*}]

# Samples and a priori values
set_input_delay {*}$spine -max 500 [get_ports {smp_* apr_*}]
set_input_delay {*}$spine -min 0 [get_ports {smp_* apr_*}]

# Extrinsic values
set_output_delay {*}$spine -max 500 [get_ports {ext_*}]
set_output_delay {*}$spine -min 0 [get_ports {ext_*}]

# Boundary metrics
set_input_delay {*}$spine -max 500 [get_ports {bnd_fwd_in[*] bnd_bwd_in[*]}]
set_input_delay {*}$spine -min 0 [get_ports {bnd_fwd_in[*] bnd_bwd_in[*]}]
set_output_delay {*}$spine -max 500 [get_ports {bnd_fwd_out* bnd_bwd_out*}]
set_output_delay {*}$spine -min 0 [get_ports {bnd_fwd_out* bnd_bwd_out*}]

# Scan chains
set_input_delay {*}$spine -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$spine -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$spine -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$spine -min 0 [get_ports {scan_out[*]}]
