include = "signoff/trellis_det.limits.toml"
design = "design.json"

[files]
synth = "build/flow/trellis_det/synth/trellis_det.v"
def = "build/flow/trellis_det/results/asap7/trellis_det/base/6_final.def"
gds = "build/flow/trellis_det/results/asap7/trellis_det/base/6_final.gds"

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
lef = "build/flow/det_engine/abstract/det_engine.lef"
gds = "build/flow/det_engine/results/asap7/det_engine/base/6_final.gds"
lib = { slow = "build/flow/det_engine/abstract/det_engine_slow.lib", typical = "build/flow/det_engine/abstract/det_engine_typ.lib", fast = "build/flow/det_engine/abstract/det_engine_fast.lib" }

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
modes = ["func"]
reason = "the four-phase request enters the core clock through sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.acknowledge"]
modes = ["func"]
reason = "the acknowledge returns to the register-port clock through sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_addr", "u_reg_port.request_write", "u_reg_port.request_wdata"]
modes = ["func"]
reason = "address, direction and write data are held while the request is high and used only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.response_rdata", "u_reg_file.response_error"]
modes = ["func"]
reason = "read data and error are held while the acknowledge is high and taken only after the synchronized acknowledge"

# Core-reset flag
[[crossing]]
scheme = "synchroniser"
from = ["core_hold"]
modes = ["func"]
reason = "the register port sees the core reset through sync_cell to end accesses with an error"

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

[[crossing]]
scheme = "other"
from = ["u_reg_port.request", "u_reg_file.acknowledge", "core_hold", "u_reg_port.request_*", "u_reg_file.response_*"]
modes = ["shift"]
reason = "every chain stays in one clock domain, so the handshake carries nothing while the chains shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flop swap and chain stitching are done in the layout after synthesis"
