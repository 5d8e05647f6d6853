kind = "block"
kit = "asap7"
cells = 48000

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "bench_latency_cycles"
max = 141

[[goal]]
figure = "bench_pass_cycles"
max = 4800

# Frozen outline: 154.332 x 154.440 um, from 54% utilization of the first placed engine
[[goal]]
figure = "die_area_um2"
min = 23834
max = 23836
