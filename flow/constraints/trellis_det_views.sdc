# trellis_det timing views

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1176 [get_ports clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# Uncertainty and derates
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Scan shift is off in this mode, so the scan muxes and clock-gate test enables pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# Loads
# Leave the inputs without a driving cell, because the view writer would count the clock driver into every arc.
set_load 10 [all_outputs]

# Reference points
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival reg_clk]

# Samples, west
set_input_delay {*}$core_outside -max 420 [get_ports {smp_data[*] smp_first smp_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_data[*] smp_first smp_valid}]
set_output_delay {*}$core_outside -max 420 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports smp_ready]

# A priori link, east
set_input_delay {*}$core_outside -max 590 [get_ports {apr_data[*] apr_first apr_stop apr_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {apr_data[*] apr_first apr_stop apr_valid}]
set_output_delay {*}$core_outside -max 590 [get_ports apr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports apr_ready]

# Extrinsic link, east
set_input_delay {*}$core_outside -max 590 [get_ports ext_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ext_ready]
set_output_delay {*}$core_outside -max 590 [get_ports {ext_data[*] ext_first ext_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {ext_data[*] ext_first ext_valid}]

# Register port
set_input_delay {*}$port_outside -max 2500 [get_ports {reg_sel reg_enable reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port_outside -min 0 [get_ports {reg_sel reg_enable reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$port_outside -max 2500 [get_ports {reg_rdata[*] reg_ready reg_slverr}]
set_output_delay {*}$port_outside -min 0 [get_ports {reg_rdata[*] reg_ready reg_slverr}]

# Scan chains 0 to 7 on clk
set_input_delay {*}$core_outside -max 590 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 590 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Scan chain 8 on reg_clk
set_input_delay {*}$port_outside -max 590 [get_ports {scan_in[8]}]
set_input_delay {*}$port_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$port_outside -max 590 [get_ports {scan_out[8]}]
set_output_delay {*}$port_outside -min 0 [get_ports {scan_out[8]}]

# Asynchronous resets
# rst_n asserts the core reset synchronizers directly and has no clock. Bound its wire to one core period and drop hold.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n asserts the register-port reset synchronizer directly and has no clock. Bound it to one core period and drop hold.
set_max_delay -ignore_clock_latency 1176 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# The request and the address, data and direction it holds cross into clk through sync_cell synchronizers.
# Bound them to one core period so the held bus settles before the synchronized request is seen, and drop hold
# because the clocks are unrelated.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge, read data, error and core-reset flag cross into reg_clk the same way and take the same bound.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
