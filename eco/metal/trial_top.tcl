# Spare inverter pair, top trial
# The D input of the register port's read data bit 6 keeps 1006.8 ps of setup at SS and 96.7 ps of hold at FF on
# the routed top, in the reg_clk domain that the next functional change works in, and spare group 1 stands 7.9 um
# from the register. Two inverters add some 20 ps, which both slacks can take.
set load {u_reg_port.reg_rdata\[6\]$_DFF_P_/D}
metal_inverter_pair $load {*}[metal_nearest_pair $load]
