# Repair slews again at the end of global routing
# Timing repair resizes and buffers after the design repair of this stage, held only to the library's limit. An
# inverter that it added into an SRAM input came out of detailed routing at 343 ps against the 320 ps limit, so the
# design repair runs once more here, with the stage's margin, on the globally routed wires.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -verbose -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
