include = "signoff/trellis_det.limits.toml"
design = "design.json"

[files]
synth = "build/trellis_det/synth.v"
def = "build/trellis_det/final.def"
gds = "build/trellis_det/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/trellis_det_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/trellis_det_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Engine partition
[[macro]]
name = "det_engine"
lef = "build/det_engine/det_engine.lef"
gds = "build/det_engine/final.gds"
lib = { slow = "build/det_engine/det_engine_SS.lib", typical = "build/det_engine/det_engine_TT.lib", fast = "build/det_engine/det_engine_FF.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the resets stay inactive while the chains shift, and the synchronizers are left out of every chain"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flop swap and chain stitching are done in the layout after synthesis"
