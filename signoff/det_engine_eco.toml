include = "signoff/det_engine.limits.toml"
design = "designs/det_engine.json"

# Build folders
# Override with -D to judge a layout elsewhere, for example eco=path/to/results.
[vars]
kit = "build/kit_update/asap7"
eco = "build/eco/det_engine/results/asap7/det_engine/base"
start = "build/flow/det_engine/results/asap7/det_engine/base"

# ECO layout
# The ECO changes no function, so the original synthesized netlist stays the reference of the equivalence proof.
[files]
synth = "build/flow/det_engine/synth/det_engine.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# Updated kit
[platform]
lef = ["$kit/lef/asap7_tech_1x_201209.lef", "$kit/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[corner]]
name = "SS"
rcx = "$kit/rcx_patterns.rules"
lib = ["$kit/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*",
       "$kit/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*",
       "$kit/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*"]

[[corner]]
name = "TT"
rcx = "$kit/rcx_patterns.rules"
lib = ["$kit/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*",
       "$kit/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*",
       "$kit/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*"]

# The kit holds the RVT SIMPLE library at FF twice (211120 is a link to 250407), so RVT is named file by file.
[[corner]]
name = "FF"
rcx = "$kit/rcx_patterns.rules"
lib = ["$kit/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*",
       "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
       "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
       "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
       "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
       "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
       "$kit/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*"]

# What the ECO keeps
# Logic, netlist and placement are left out, because banned gates are rebuilt from other cells and their
# neighbours legalized. The project's change count judges those, and the macros' places. The clock tree is kept
# whole, so the ECO must leave its buffers and clock gates where they are.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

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
