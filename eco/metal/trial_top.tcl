# Spare inverter pair, top trial
# The D input of the register port's request register keeps 2067.2 ps of setup at SS and 56.1 ps of hold at FF on
# the routed top, in the reg_clk domain that the next functional change works in, and spare group 1 stands 7.3 um
# from the register. Two inverters add some 20 ps, which both slacks can take.
set load {u_reg_port.request$_DFFE_PP_/D}
metal_inverter_pair $load {*}[metal_nearest_pair $load]
