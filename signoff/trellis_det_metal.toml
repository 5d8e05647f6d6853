include = "signoff/trellis_det.toml"
name = "trellis_det_metal"

# Metal-only ECO
# Run with -D results=FOLDER, the changed layout's results folder.
[frozen]
start = "build/flow/trellis_det/results/asap7/trellis_det/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change takes spare cells into use on new wires, and leaves every cell, the fill, the pins and the outline as routed"
