include = "signoff/det_engine.toml"
name = "det_engine_metal"

# Metal-only ECO
# Run with -D results=FOLDER, the changed layout's results folder.
[frozen]
start = "build/flow/det_engine/results/asap7/det_engine/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change takes spare cells into use on new wires, and leaves every cell, the fill, the pins and the outline as routed"
