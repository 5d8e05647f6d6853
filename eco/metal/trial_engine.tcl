# Spare inverter pair, engine trial
# The D input of apriori_delay[5] keeps 933.5 ps of setup at SS and 46.8 ps of hold at FF on the routed engine,
# and spare group 36 stands 3.6 um from the register. Two inverters add some 20 ps, which both slacks can take.
set load {apriori_delay\[5\]$_DFF_P_/D}
metal_inverter_pair $load {*}[metal_nearest_pair $load]
