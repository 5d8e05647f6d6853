# Core clock at 1.7 GHz, far above the specification's

create_clock -name clk -period 588 [get_ports clk]
