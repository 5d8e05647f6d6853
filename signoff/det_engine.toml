include = "signoff/det_engine.limits.toml"
design = "designs/det_engine.json"

# Layout folder
# Override with -D to judge a layout elsewhere, as the metal-only ECO's configuration does.
[vars]
results = "build/flow/det_engine/results/asap7/det_engine/base"

[files]
synth = "build/flow/det_engine/synth/det_engine.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/det_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/det_engine_shift.sdc"]

# Port budgets
# Every engine port is registered next to its pin, and the spine register on the other side stands next to the
# pins too, so 500 ps of the core period is left outside the engine. In shift, half the period is left outside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flop swap and chain stitching are done in the layout after synthesis"

# Faults
# Two changes in the engine that the top's bench cannot see, which the engine bench must catch
[[fault]]
patch = "tests/faults/bwd_strobe_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/first_pass_load_inverted.patch"
fails = "bench"
