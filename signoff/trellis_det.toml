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

# Power feed
# The chip's bumps sit on M9, one per rail every 50 um in a staggered array. Each 16 um pad is contacted along
# its M9 strap over its whole width, five points a pad (flow/scripts/bump_sources.tcl writes this list).
[power]
sources.VDD = [
  ["M9", 13.222, 17.000],
  ["M9", 13.222, 21.000],
  ["M9", 13.222, 25.000],
  ["M9", 13.222, 29.000],
  ["M9", 13.222, 33.000],
  ["M9", 13.222, 67.000],
  ["M9", 13.222, 71.000],
  ["M9", 13.222, 75.000],
  ["M9", 13.222, 79.000],
  ["M9", 13.222, 83.000],
  ["M9", 13.222, 117.000],
  ["M9", 13.222, 121.000],
  ["M9", 13.222, 125.000],
  ["M9", 13.222, 129.000],
  ["M9", 13.222, 133.000],
  ["M9", 13.222, 167.000],
  ["M9", 13.222, 171.000],
  ["M9", 13.222, 175.000],
  ["M9", 13.222, 179.000],
  ["M9", 13.222, 183.000],
  ["M9", 13.222, 217.000],
  ["M9", 13.222, 221.000],
  ["M9", 13.222, 225.000],
  ["M9", 13.222, 229.000],
  ["M9", 13.222, 233.000],
  ["M9", 13.222, 267.000],
  ["M9", 13.222, 271.000],
  ["M9", 13.222, 275.000],
  ["M9", 13.222, 279.000],
  ["M9", 13.222, 283.000],
  ["M9", 63.222, 17.000],
  ["M9", 63.222, 21.000],
  ["M9", 63.222, 25.000],
  ["M9", 63.222, 29.000],
  ["M9", 63.222, 33.000],
  ["M9", 63.222, 67.000],
  ["M9", 63.222, 71.000],
  ["M9", 63.222, 75.000],
  ["M9", 63.222, 79.000],
  ["M9", 63.222, 83.000],
  ["M9", 63.222, 117.000],
  ["M9", 63.222, 121.000],
  ["M9", 63.222, 125.000],
  ["M9", 63.222, 129.000],
  ["M9", 63.222, 133.000],
  ["M9", 63.222, 167.000],
  ["M9", 63.222, 171.000],
  ["M9", 63.222, 175.000],
  ["M9", 63.222, 179.000],
  ["M9", 63.222, 183.000],
  ["M9", 63.222, 217.000],
  ["M9", 63.222, 221.000],
  ["M9", 63.222, 225.000],
  ["M9", 63.222, 229.000],
  ["M9", 63.222, 233.000],
  ["M9", 63.222, 267.000],
  ["M9", 63.222, 271.000],
  ["M9", 63.222, 275.000],
  ["M9", 63.222, 279.000],
  ["M9", 63.222, 283.000],
  ["M9", 113.222, 17.000],
  ["M9", 113.222, 21.000],
  ["M9", 113.222, 25.000],
  ["M9", 113.222, 29.000],
  ["M9", 113.222, 33.000],
  ["M9", 113.222, 67.000],
  ["M9", 113.222, 71.000],
  ["M9", 113.222, 75.000],
  ["M9", 113.222, 79.000],
  ["M9", 113.222, 83.000],
  ["M9", 113.222, 117.000],
  ["M9", 113.222, 121.000],
  ["M9", 113.222, 125.000],
  ["M9", 113.222, 129.000],
  ["M9", 113.222, 133.000],
  ["M9", 113.222, 167.000],
  ["M9", 113.222, 171.000],
  ["M9", 113.222, 175.000],
  ["M9", 113.222, 179.000],
  ["M9", 113.222, 183.000],
  ["M9", 113.222, 217.000],
  ["M9", 113.222, 221.000],
  ["M9", 113.222, 225.000],
  ["M9", 113.222, 229.000],
  ["M9", 113.222, 233.000],
  ["M9", 113.222, 267.000],
  ["M9", 113.222, 271.000],
  ["M9", 113.222, 275.000],
  ["M9", 113.222, 279.000],
  ["M9", 113.222, 283.000],
  ["M9", 163.222, 17.000],
  ["M9", 163.222, 21.000],
  ["M9", 163.222, 25.000],
  ["M9", 163.222, 29.000],
  ["M9", 163.222, 33.000],
  ["M9", 163.222, 67.000],
  ["M9", 163.222, 71.000],
  ["M9", 163.222, 75.000],
  ["M9", 163.222, 79.000],
  ["M9", 163.222, 83.000],
  ["M9", 163.222, 117.000],
  ["M9", 163.222, 121.000],
  ["M9", 163.222, 125.000],
  ["M9", 163.222, 129.000],
  ["M9", 163.222, 133.000],
  ["M9", 163.222, 167.000],
  ["M9", 163.222, 171.000],
  ["M9", 163.222, 175.000],
  ["M9", 163.222, 179.000],
  ["M9", 163.222, 183.000],
  ["M9", 163.222, 217.000],
  ["M9", 163.222, 221.000],
  ["M9", 163.222, 225.000],
  ["M9", 163.222, 229.000],
  ["M9", 163.222, 233.000],
  ["M9", 163.222, 267.000],
  ["M9", 163.222, 271.000],
  ["M9", 163.222, 275.000],
  ["M9", 163.222, 279.000],
  ["M9", 163.222, 283.000],
  ["M9", 213.222, 17.000],
  ["M9", 213.222, 21.000],
  ["M9", 213.222, 25.000],
  ["M9", 213.222, 29.000],
  ["M9", 213.222, 33.000],
  ["M9", 213.222, 67.000],
  ["M9", 213.222, 71.000],
  ["M9", 213.222, 75.000],
  ["M9", 213.222, 79.000],
  ["M9", 213.222, 83.000],
  ["M9", 213.222, 117.000],
  ["M9", 213.222, 121.000],
  ["M9", 213.222, 125.000],
  ["M9", 213.222, 129.000],
  ["M9", 213.222, 133.000],
  ["M9", 213.222, 167.000],
  ["M9", 213.222, 171.000],
  ["M9", 213.222, 175.000],
  ["M9", 213.222, 179.000],
  ["M9", 213.222, 183.000],
  ["M9", 213.222, 217.000],
  ["M9", 213.222, 221.000],
  ["M9", 213.222, 225.000],
  ["M9", 213.222, 229.000],
  ["M9", 213.222, 233.000],
  ["M9", 213.222, 267.000],
  ["M9", 213.222, 271.000],
  ["M9", 213.222, 275.000],
  ["M9", 213.222, 279.000],
  ["M9", 213.222, 283.000],
  ["M9", 263.222, 17.000],
  ["M9", 263.222, 21.000],
  ["M9", 263.222, 25.000],
  ["M9", 263.222, 29.000],
  ["M9", 263.222, 33.000],
  ["M9", 263.222, 67.000],
  ["M9", 263.222, 71.000],
  ["M9", 263.222, 75.000],
  ["M9", 263.222, 79.000],
  ["M9", 263.222, 83.000],
  ["M9", 263.222, 117.000],
  ["M9", 263.222, 121.000],
  ["M9", 263.222, 125.000],
  ["M9", 263.222, 129.000],
  ["M9", 263.222, 133.000],
  ["M9", 263.222, 167.000],
  ["M9", 263.222, 171.000],
  ["M9", 263.222, 175.000],
  ["M9", 263.222, 179.000],
  ["M9", 263.222, 183.000],
  ["M9", 263.222, 217.000],
  ["M9", 263.222, 221.000],
  ["M9", 263.222, 225.000],
  ["M9", 263.222, 229.000],
  ["M9", 263.222, 233.000],
  ["M9", 263.222, 267.000],
  ["M9", 263.222, 271.000],
  ["M9", 263.222, 275.000],
  ["M9", 263.222, 279.000],
  ["M9", 263.222, 283.000],
  ["M9", 313.222, 17.000],
  ["M9", 313.222, 21.000],
  ["M9", 313.222, 25.000],
  ["M9", 313.222, 29.000],
  ["M9", 313.222, 33.000],
  ["M9", 313.222, 67.000],
  ["M9", 313.222, 71.000],
  ["M9", 313.222, 75.000],
  ["M9", 313.222, 79.000],
  ["M9", 313.222, 83.000],
  ["M9", 313.222, 117.000],
  ["M9", 313.222, 121.000],
  ["M9", 313.222, 125.000],
  ["M9", 313.222, 129.000],
  ["M9", 313.222, 133.000],
  ["M9", 313.222, 167.000],
  ["M9", 313.222, 171.000],
  ["M9", 313.222, 175.000],
  ["M9", 313.222, 179.000],
  ["M9", 313.222, 183.000],
  ["M9", 313.222, 217.000],
  ["M9", 313.222, 221.000],
  ["M9", 313.222, 225.000],
  ["M9", 313.222, 229.000],
  ["M9", 313.222, 233.000],
  ["M9", 313.222, 267.000],
  ["M9", 313.222, 271.000],
  ["M9", 313.222, 275.000],
  ["M9", 313.222, 279.000],
  ["M9", 313.222, 283.000],
  ["M9", 363.222, 17.000],
  ["M9", 363.222, 21.000],
  ["M9", 363.222, 25.000],
  ["M9", 363.222, 29.000],
  ["M9", 363.222, 33.000],
  ["M9", 363.222, 67.000],
  ["M9", 363.222, 71.000],
  ["M9", 363.222, 75.000],
  ["M9", 363.222, 79.000],
  ["M9", 363.222, 83.000],
  ["M9", 363.222, 117.000],
  ["M9", 363.222, 121.000],
  ["M9", 363.222, 125.000],
  ["M9", 363.222, 129.000],
  ["M9", 363.222, 133.000],
  ["M9", 363.222, 167.000],
  ["M9", 363.222, 171.000],
  ["M9", 363.222, 175.000],
  ["M9", 363.222, 179.000],
  ["M9", 363.222, 183.000],
  ["M9", 363.222, 217.000],
  ["M9", 363.222, 221.000],
  ["M9", 363.222, 225.000],
  ["M9", 363.222, 229.000],
  ["M9", 363.222, 233.000],
  ["M9", 363.222, 267.000],
  ["M9", 363.222, 271.000],
  ["M9", 363.222, 275.000],
  ["M9", 363.222, 279.000],
  ["M9", 363.222, 283.000],
  ["M9", 413.222, 17.000],
  ["M9", 413.222, 21.000],
  ["M9", 413.222, 25.000],
  ["M9", 413.222, 29.000],
  ["M9", 413.222, 33.000],
  ["M9", 413.222, 67.000],
  ["M9", 413.222, 71.000],
  ["M9", 413.222, 75.000],
  ["M9", 413.222, 79.000],
  ["M9", 413.222, 83.000],
  ["M9", 413.222, 117.000],
  ["M9", 413.222, 121.000],
  ["M9", 413.222, 125.000],
  ["M9", 413.222, 129.000],
  ["M9", 413.222, 133.000],
  ["M9", 413.222, 167.000],
  ["M9", 413.222, 171.000],
  ["M9", 413.222, 175.000],
  ["M9", 413.222, 179.000],
  ["M9", 413.222, 183.000],
  ["M9", 413.222, 217.000],
  ["M9", 413.222, 221.000],
  ["M9", 413.222, 225.000],
  ["M9", 413.222, 229.000],
  ["M9", 413.222, 233.000],
  ["M9", 413.222, 267.000],
  ["M9", 413.222, 271.000],
  ["M9", 413.222, 275.000],
  ["M9", 413.222, 279.000],
  ["M9", 413.222, 283.000],
  ["M9", 463.222, 17.000],
  ["M9", 463.222, 21.000],
  ["M9", 463.222, 25.000],
  ["M9", 463.222, 29.000],
  ["M9", 463.222, 33.000],
  ["M9", 463.222, 67.000],
  ["M9", 463.222, 71.000],
  ["M9", 463.222, 75.000],
  ["M9", 463.222, 79.000],
  ["M9", 463.222, 83.000],
  ["M9", 463.222, 117.000],
  ["M9", 463.222, 121.000],
  ["M9", 463.222, 125.000],
  ["M9", 463.222, 129.000],
  ["M9", 463.222, 133.000],
  ["M9", 463.222, 167.000],
  ["M9", 463.222, 171.000],
  ["M9", 463.222, 175.000],
  ["M9", 463.222, 179.000],
  ["M9", 463.222, 183.000],
  ["M9", 463.222, 217.000],
  ["M9", 463.222, 221.000],
  ["M9", 463.222, 225.000],
  ["M9", 463.222, 229.000],
  ["M9", 463.222, 233.000],
  ["M9", 463.222, 267.000],
  ["M9", 463.222, 271.000],
  ["M9", 463.222, 275.000],
  ["M9", 463.222, 279.000],
  ["M9", 463.222, 283.000],
  ["M9", 513.222, 17.000],
  ["M9", 513.222, 21.000],
  ["M9", 513.222, 25.000],
  ["M9", 513.222, 29.000],
  ["M9", 513.222, 33.000],
  ["M9", 513.222, 67.000],
  ["M9", 513.222, 71.000],
  ["M9", 513.222, 75.000],
  ["M9", 513.222, 79.000],
  ["M9", 513.222, 83.000],
  ["M9", 513.222, 117.000],
  ["M9", 513.222, 121.000],
  ["M9", 513.222, 125.000],
  ["M9", 513.222, 129.000],
  ["M9", 513.222, 133.000],
  ["M9", 513.222, 167.000],
  ["M9", 513.222, 171.000],
  ["M9", 513.222, 175.000],
  ["M9", 513.222, 179.000],
  ["M9", 513.222, 183.000],
  ["M9", 513.222, 217.000],
  ["M9", 513.222, 221.000],
  ["M9", 513.222, 225.000],
  ["M9", 513.222, 229.000],
  ["M9", 513.222, 233.000],
  ["M9", 513.222, 267.000],
  ["M9", 513.222, 271.000],
  ["M9", 513.222, 275.000],
  ["M9", 513.222, 279.000],
  ["M9", 513.222, 283.000],
  ["M9", 563.222, 17.000],
  ["M9", 563.222, 21.000],
  ["M9", 563.222, 25.000],
  ["M9", 563.222, 29.000],
  ["M9", 563.222, 33.000],
  ["M9", 563.222, 67.000],
  ["M9", 563.222, 71.000],
  ["M9", 563.222, 75.000],
  ["M9", 563.222, 79.000],
  ["M9", 563.222, 83.000],
  ["M9", 563.222, 117.000],
  ["M9", 563.222, 121.000],
  ["M9", 563.222, 125.000],
  ["M9", 563.222, 129.000],
  ["M9", 563.222, 133.000],
  ["M9", 563.222, 167.000],
  ["M9", 563.222, 171.000],
  ["M9", 563.222, 175.000],
  ["M9", 563.222, 179.000],
  ["M9", 563.222, 183.000],
  ["M9", 563.222, 217.000],
  ["M9", 563.222, 221.000],
  ["M9", 563.222, 225.000],
  ["M9", 563.222, 229.000],
  ["M9", 563.222, 233.000],
  ["M9", 563.222, 267.000],
  ["M9", 563.222, 271.000],
  ["M9", 563.222, 275.000],
  ["M9", 563.222, 279.000],
  ["M9", 563.222, 283.000],
  ["M9", 613.222, 17.000],
  ["M9", 613.222, 21.000],
  ["M9", 613.222, 25.000],
  ["M9", 613.222, 29.000],
  ["M9", 613.222, 33.000],
  ["M9", 613.222, 67.000],
  ["M9", 613.222, 71.000],
  ["M9", 613.222, 75.000],
  ["M9", 613.222, 79.000],
  ["M9", 613.222, 83.000],
  ["M9", 613.222, 117.000],
  ["M9", 613.222, 121.000],
  ["M9", 613.222, 125.000],
  ["M9", 613.222, 129.000],
  ["M9", 613.222, 133.000],
  ["M9", 613.222, 167.000],
  ["M9", 613.222, 171.000],
  ["M9", 613.222, 175.000],
  ["M9", 613.222, 179.000],
  ["M9", 613.222, 183.000],
  ["M9", 613.222, 217.000],
  ["M9", 613.222, 221.000],
  ["M9", 613.222, 225.000],
  ["M9", 613.222, 229.000],
  ["M9", 613.222, 233.000],
  ["M9", 613.222, 267.000],
  ["M9", 613.222, 271.000],
  ["M9", 613.222, 275.000],
  ["M9", 613.222, 279.000],
  ["M9", 613.222, 283.000],
]
sources.VSS = [
  ["M9", 35.022, 42.000],
  ["M9", 35.022, 46.000],
  ["M9", 35.022, 50.000],
  ["M9", 35.022, 54.000],
  ["M9", 35.022, 58.000],
  ["M9", 35.022, 92.000],
  ["M9", 35.022, 96.000],
  ["M9", 35.022, 100.000],
  ["M9", 35.022, 104.000],
  ["M9", 35.022, 108.000],
  ["M9", 35.022, 142.000],
  ["M9", 35.022, 146.000],
  ["M9", 35.022, 150.000],
  ["M9", 35.022, 154.000],
  ["M9", 35.022, 158.000],
  ["M9", 35.022, 192.000],
  ["M9", 35.022, 196.000],
  ["M9", 35.022, 200.000],
  ["M9", 35.022, 204.000],
  ["M9", 35.022, 208.000],
  ["M9", 35.022, 242.000],
  ["M9", 35.022, 246.000],
  ["M9", 35.022, 250.000],
  ["M9", 35.022, 254.000],
  ["M9", 35.022, 258.000],
  ["M9", 35.022, 292.000],
  ["M9", 35.022, 296.000],
  ["M9", 35.022, 300.000],
  ["M9", 35.022, 304.000],
  ["M9", 35.022, 308.000],
  ["M9", 85.022, 42.000],
  ["M9", 85.022, 46.000],
  ["M9", 85.022, 50.000],
  ["M9", 85.022, 54.000],
  ["M9", 85.022, 58.000],
  ["M9", 85.022, 92.000],
  ["M9", 85.022, 96.000],
  ["M9", 85.022, 100.000],
  ["M9", 85.022, 104.000],
  ["M9", 85.022, 108.000],
  ["M9", 85.022, 142.000],
  ["M9", 85.022, 146.000],
  ["M9", 85.022, 150.000],
  ["M9", 85.022, 154.000],
  ["M9", 85.022, 158.000],
  ["M9", 85.022, 192.000],
  ["M9", 85.022, 196.000],
  ["M9", 85.022, 200.000],
  ["M9", 85.022, 204.000],
  ["M9", 85.022, 208.000],
  ["M9", 85.022, 242.000],
  ["M9", 85.022, 246.000],
  ["M9", 85.022, 250.000],
  ["M9", 85.022, 254.000],
  ["M9", 85.022, 258.000],
  ["M9", 85.022, 292.000],
  ["M9", 85.022, 296.000],
  ["M9", 85.022, 300.000],
  ["M9", 85.022, 304.000],
  ["M9", 85.022, 308.000],
  ["M9", 135.022, 42.000],
  ["M9", 135.022, 46.000],
  ["M9", 135.022, 50.000],
  ["M9", 135.022, 54.000],
  ["M9", 135.022, 58.000],
  ["M9", 135.022, 92.000],
  ["M9", 135.022, 96.000],
  ["M9", 135.022, 100.000],
  ["M9", 135.022, 104.000],
  ["M9", 135.022, 108.000],
  ["M9", 135.022, 142.000],
  ["M9", 135.022, 146.000],
  ["M9", 135.022, 150.000],
  ["M9", 135.022, 154.000],
  ["M9", 135.022, 158.000],
  ["M9", 135.022, 192.000],
  ["M9", 135.022, 196.000],
  ["M9", 135.022, 200.000],
  ["M9", 135.022, 204.000],
  ["M9", 135.022, 208.000],
  ["M9", 135.022, 242.000],
  ["M9", 135.022, 246.000],
  ["M9", 135.022, 250.000],
  ["M9", 135.022, 254.000],
  ["M9", 135.022, 258.000],
  ["M9", 135.022, 292.000],
  ["M9", 135.022, 296.000],
  ["M9", 135.022, 300.000],
  ["M9", 135.022, 304.000],
  ["M9", 135.022, 308.000],
  ["M9", 185.022, 42.000],
  ["M9", 185.022, 46.000],
  ["M9", 185.022, 50.000],
  ["M9", 185.022, 54.000],
  ["M9", 185.022, 58.000],
  ["M9", 185.022, 92.000],
  ["M9", 185.022, 96.000],
  ["M9", 185.022, 100.000],
  ["M9", 185.022, 104.000],
  ["M9", 185.022, 108.000],
  ["M9", 185.022, 142.000],
  ["M9", 185.022, 146.000],
  ["M9", 185.022, 150.000],
  ["M9", 185.022, 154.000],
  ["M9", 185.022, 158.000],
  ["M9", 185.022, 192.000],
  ["M9", 185.022, 196.000],
  ["M9", 185.022, 200.000],
  ["M9", 185.022, 204.000],
  ["M9", 185.022, 208.000],
  ["M9", 185.022, 242.000],
  ["M9", 185.022, 246.000],
  ["M9", 185.022, 250.000],
  ["M9", 185.022, 254.000],
  ["M9", 185.022, 258.000],
  ["M9", 185.022, 292.000],
  ["M9", 185.022, 296.000],
  ["M9", 185.022, 300.000],
  ["M9", 185.022, 304.000],
  ["M9", 185.022, 308.000],
  ["M9", 235.022, 42.000],
  ["M9", 235.022, 46.000],
  ["M9", 235.022, 50.000],
  ["M9", 235.022, 54.000],
  ["M9", 235.022, 58.000],
  ["M9", 235.022, 92.000],
  ["M9", 235.022, 96.000],
  ["M9", 235.022, 100.000],
  ["M9", 235.022, 104.000],
  ["M9", 235.022, 108.000],
  ["M9", 235.022, 142.000],
  ["M9", 235.022, 146.000],
  ["M9", 235.022, 150.000],
  ["M9", 235.022, 154.000],
  ["M9", 235.022, 158.000],
  ["M9", 235.022, 192.000],
  ["M9", 235.022, 196.000],
  ["M9", 235.022, 200.000],
  ["M9", 235.022, 204.000],
  ["M9", 235.022, 208.000],
  ["M9", 235.022, 242.000],
  ["M9", 235.022, 246.000],
  ["M9", 235.022, 250.000],
  ["M9", 235.022, 254.000],
  ["M9", 235.022, 258.000],
  ["M9", 235.022, 292.000],
  ["M9", 235.022, 296.000],
  ["M9", 235.022, 300.000],
  ["M9", 235.022, 304.000],
  ["M9", 235.022, 308.000],
  ["M9", 285.022, 42.000],
  ["M9", 285.022, 46.000],
  ["M9", 285.022, 50.000],
  ["M9", 285.022, 54.000],
  ["M9", 285.022, 58.000],
  ["M9", 285.022, 92.000],
  ["M9", 285.022, 96.000],
  ["M9", 285.022, 100.000],
  ["M9", 285.022, 104.000],
  ["M9", 285.022, 108.000],
  ["M9", 285.022, 142.000],
  ["M9", 285.022, 146.000],
  ["M9", 285.022, 150.000],
  ["M9", 285.022, 154.000],
  ["M9", 285.022, 158.000],
  ["M9", 285.022, 192.000],
  ["M9", 285.022, 196.000],
  ["M9", 285.022, 200.000],
  ["M9", 285.022, 204.000],
  ["M9", 285.022, 208.000],
  ["M9", 285.022, 242.000],
  ["M9", 285.022, 246.000],
  ["M9", 285.022, 250.000],
  ["M9", 285.022, 254.000],
  ["M9", 285.022, 258.000],
  ["M9", 285.022, 292.000],
  ["M9", 285.022, 296.000],
  ["M9", 285.022, 300.000],
  ["M9", 285.022, 304.000],
  ["M9", 285.022, 308.000],
  ["M9", 335.022, 42.000],
  ["M9", 335.022, 46.000],
  ["M9", 335.022, 50.000],
  ["M9", 335.022, 54.000],
  ["M9", 335.022, 58.000],
  ["M9", 335.022, 92.000],
  ["M9", 335.022, 96.000],
  ["M9", 335.022, 100.000],
  ["M9", 335.022, 104.000],
  ["M9", 335.022, 108.000],
  ["M9", 335.022, 142.000],
  ["M9", 335.022, 146.000],
  ["M9", 335.022, 150.000],
  ["M9", 335.022, 154.000],
  ["M9", 335.022, 158.000],
  ["M9", 335.022, 192.000],
  ["M9", 335.022, 196.000],
  ["M9", 335.022, 200.000],
  ["M9", 335.022, 204.000],
  ["M9", 335.022, 208.000],
  ["M9", 335.022, 242.000],
  ["M9", 335.022, 246.000],
  ["M9", 335.022, 250.000],
  ["M9", 335.022, 254.000],
  ["M9", 335.022, 258.000],
  ["M9", 335.022, 292.000],
  ["M9", 335.022, 296.000],
  ["M9", 335.022, 300.000],
  ["M9", 335.022, 304.000],
  ["M9", 335.022, 308.000],
  ["M9", 385.022, 42.000],
  ["M9", 385.022, 46.000],
  ["M9", 385.022, 50.000],
  ["M9", 385.022, 54.000],
  ["M9", 385.022, 58.000],
  ["M9", 385.022, 92.000],
  ["M9", 385.022, 96.000],
  ["M9", 385.022, 100.000],
  ["M9", 385.022, 104.000],
  ["M9", 385.022, 108.000],
  ["M9", 385.022, 142.000],
  ["M9", 385.022, 146.000],
  ["M9", 385.022, 150.000],
  ["M9", 385.022, 154.000],
  ["M9", 385.022, 158.000],
  ["M9", 385.022, 192.000],
  ["M9", 385.022, 196.000],
  ["M9", 385.022, 200.000],
  ["M9", 385.022, 204.000],
  ["M9", 385.022, 208.000],
  ["M9", 385.022, 242.000],
  ["M9", 385.022, 246.000],
  ["M9", 385.022, 250.000],
  ["M9", 385.022, 254.000],
  ["M9", 385.022, 258.000],
  ["M9", 385.022, 292.000],
  ["M9", 385.022, 296.000],
  ["M9", 385.022, 300.000],
  ["M9", 385.022, 304.000],
  ["M9", 385.022, 308.000],
  ["M9", 435.022, 42.000],
  ["M9", 435.022, 46.000],
  ["M9", 435.022, 50.000],
  ["M9", 435.022, 54.000],
  ["M9", 435.022, 58.000],
  ["M9", 435.022, 92.000],
  ["M9", 435.022, 96.000],
  ["M9", 435.022, 100.000],
  ["M9", 435.022, 104.000],
  ["M9", 435.022, 108.000],
  ["M9", 435.022, 142.000],
  ["M9", 435.022, 146.000],
  ["M9", 435.022, 150.000],
  ["M9", 435.022, 154.000],
  ["M9", 435.022, 158.000],
  ["M9", 435.022, 192.000],
  ["M9", 435.022, 196.000],
  ["M9", 435.022, 200.000],
  ["M9", 435.022, 204.000],
  ["M9", 435.022, 208.000],
  ["M9", 435.022, 242.000],
  ["M9", 435.022, 246.000],
  ["M9", 435.022, 250.000],
  ["M9", 435.022, 254.000],
  ["M9", 435.022, 258.000],
  ["M9", 435.022, 292.000],
  ["M9", 435.022, 296.000],
  ["M9", 435.022, 300.000],
  ["M9", 435.022, 304.000],
  ["M9", 435.022, 308.000],
  ["M9", 485.022, 42.000],
  ["M9", 485.022, 46.000],
  ["M9", 485.022, 50.000],
  ["M9", 485.022, 54.000],
  ["M9", 485.022, 58.000],
  ["M9", 485.022, 92.000],
  ["M9", 485.022, 96.000],
  ["M9", 485.022, 100.000],
  ["M9", 485.022, 104.000],
  ["M9", 485.022, 108.000],
  ["M9", 485.022, 142.000],
  ["M9", 485.022, 146.000],
  ["M9", 485.022, 150.000],
  ["M9", 485.022, 154.000],
  ["M9", 485.022, 158.000],
  ["M9", 485.022, 192.000],
  ["M9", 485.022, 196.000],
  ["M9", 485.022, 200.000],
  ["M9", 485.022, 204.000],
  ["M9", 485.022, 208.000],
  ["M9", 485.022, 242.000],
  ["M9", 485.022, 246.000],
  ["M9", 485.022, 250.000],
  ["M9", 485.022, 254.000],
  ["M9", 485.022, 258.000],
  ["M9", 485.022, 292.000],
  ["M9", 485.022, 296.000],
  ["M9", 485.022, 300.000],
  ["M9", 485.022, 304.000],
  ["M9", 485.022, 308.000],
  ["M9", 535.022, 42.000],
  ["M9", 535.022, 46.000],
  ["M9", 535.022, 50.000],
  ["M9", 535.022, 54.000],
  ["M9", 535.022, 58.000],
  ["M9", 535.022, 92.000],
  ["M9", 535.022, 96.000],
  ["M9", 535.022, 100.000],
  ["M9", 535.022, 104.000],
  ["M9", 535.022, 108.000],
  ["M9", 535.022, 142.000],
  ["M9", 535.022, 146.000],
  ["M9", 535.022, 150.000],
  ["M9", 535.022, 154.000],
  ["M9", 535.022, 158.000],
  ["M9", 535.022, 192.000],
  ["M9", 535.022, 196.000],
  ["M9", 535.022, 200.000],
  ["M9", 535.022, 204.000],
  ["M9", 535.022, 208.000],
  ["M9", 535.022, 242.000],
  ["M9", 535.022, 246.000],
  ["M9", 535.022, 250.000],
  ["M9", 535.022, 254.000],
  ["M9", 535.022, 258.000],
  ["M9", 535.022, 292.000],
  ["M9", 535.022, 296.000],
  ["M9", 535.022, 300.000],
  ["M9", 535.022, 304.000],
  ["M9", 535.022, 308.000],
  ["M9", 585.022, 42.000],
  ["M9", 585.022, 46.000],
  ["M9", 585.022, 50.000],
  ["M9", 585.022, 54.000],
  ["M9", 585.022, 58.000],
  ["M9", 585.022, 92.000],
  ["M9", 585.022, 96.000],
  ["M9", 585.022, 100.000],
  ["M9", 585.022, 104.000],
  ["M9", 585.022, 108.000],
  ["M9", 585.022, 142.000],
  ["M9", 585.022, 146.000],
  ["M9", 585.022, 150.000],
  ["M9", 585.022, 154.000],
  ["M9", 585.022, 158.000],
  ["M9", 585.022, 192.000],
  ["M9", 585.022, 196.000],
  ["M9", 585.022, 200.000],
  ["M9", 585.022, 204.000],
  ["M9", 585.022, 208.000],
  ["M9", 585.022, 242.000],
  ["M9", 585.022, 246.000],
  ["M9", 585.022, 250.000],
  ["M9", 585.022, 254.000],
  ["M9", 585.022, 258.000],
  ["M9", 585.022, 292.000],
  ["M9", 585.022, 296.000],
  ["M9", 585.022, 300.000],
  ["M9", 585.022, 304.000],
  ["M9", 585.022, 308.000],
  ["M9", 635.022, 42.000],
  ["M9", 635.022, 46.000],
  ["M9", 635.022, 50.000],
  ["M9", 635.022, 54.000],
  ["M9", 635.022, 58.000],
  ["M9", 635.022, 92.000],
  ["M9", 635.022, 96.000],
  ["M9", 635.022, 100.000],
  ["M9", 635.022, 104.000],
  ["M9", 635.022, 108.000],
  ["M9", 635.022, 142.000],
  ["M9", 635.022, 146.000],
  ["M9", 635.022, 150.000],
  ["M9", 635.022, 154.000],
  ["M9", 635.022, 158.000],
  ["M9", 635.022, 192.000],
  ["M9", 635.022, 196.000],
  ["M9", 635.022, 200.000],
  ["M9", 635.022, 204.000],
  ["M9", 635.022, 208.000],
  ["M9", 635.022, 242.000],
  ["M9", 635.022, 246.000],
  ["M9", 635.022, 250.000],
  ["M9", 635.022, 254.000],
  ["M9", 635.022, 258.000],
  ["M9", 635.022, 292.000],
  ["M9", 635.022, 296.000],
  ["M9", 635.022, 300.000],
  ["M9", 635.022, 304.000],
  ["M9", 635.022, 308.000],
]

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
