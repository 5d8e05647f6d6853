# det_engine layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = det_engine
export DESIGN_NICKNAME = det_engine
export VERILOG_FILES = $(RTL_COMMON) $(RTL_ENGINE)
export SYNTH_NETLIST_FILES = $(ENGINE_NETLIST)
export SDC_FILE = $(ENGINE_SDC)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call cell_libs,SS) $(SRAM_LIBS)
export FAST_LIB_FILES = $(call cell_libs,FF) $(SRAM_LIBS)
export TYP_LIB_FILES = $(call cell_libs,TT) $(SRAM_LIBS)
export ADDITIONAL_LEFS = $(SRAM_LEFS)

# Outline
# The first placement held 12,510 um2 of cells, taps and SRAMs, so a 54% start needs a 23,170 um2 core:
# 2818 sites by 564 rows (152.172 x 152.28 um), with 20 sites and 4 rows left to each die edge for the pins.
export DIE_AREA = 0 0 154.332 154.44
export CORE_AREA = 1.08 1.08 153.252 153.36

# Floorplan hooks
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/engine_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/engine_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/engine_pdn.tcl

# Macro keep-outs
# Five microns east and west of each SRAM take the rows out of the escape channels.
export MACRO_PLACE_HALO = 5 2
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2
export ESCAPE_CHANNEL = 5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement
# Each port's buffer is moved to its pin before the design repair (see the specification's port buffer rule).
export PLACE_DENSITY = 0.62
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl
export SKIP_REPORT_METRICS = 1
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl

# Spare cells
# An 18 um square lattice gives about 1.5% of the engine's cells as spares, more than the 30 um reach needs.
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_PITCH_UM = 18
export SPARE_ORIGIN_UM = 10.08 10.08

# Scan chains, stitched after the first global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_LEVEL = engine
export SCAN_CHAINS = 4
export SCAN_COLUMN_WIDTH = 10
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_CHAIN_FILE = $(ENGINE_WORK)/chains.json

# Clock tree
# Repair waits for the hook, which reads the constraints again once the tree stands.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/engine_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/engine_cts_post.tcl
export CLOCK_TREE_SDC = $(ENGINE_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
# An SRAM whose clock comes more than this behind the registers' mean is fed from one level higher up.
export CLOCK_SRAM_LAG_PS = 10
# SLVT buffers keep the insertion inside the engine's 260 ps share (RVT took 290 ps).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL

# Timing repair
# Setup keeps 60 ps for the kit update. Hold is repaired to 5 ps before routing, and to ROUTED_HOLD_MARGIN_PS
# on the extracted routed wires after it: routing moves clock and data wires by a few ps either way, and a margin
# big enough to cover that before routing padded every short scan hop (runs/hold_recovery.rst). Setup is repaired
# again on the routed wires to ROUTED_SETUP_MARGIN_PS, since the slack that placement and the global route's repair
# leave above 60 ps varies by 20 ps or more from run to run, and release 1.0's figures are the floor. At 120 ps the
# engine with spare cells came to +129.5 ps at sign-off, under release 1.2's +142.9 ps less 10.
export SETUP_SLACK_MARGIN = 60
export HOLD_SLACK_MARGIN = 5
export ROUTED_HOLD_MARGIN_PS = 10
export ROUTED_SETUP_MARGIN_PS = 135
# Repair slews to 85% of their limit at global route: a hold buffer into an SRAM input, repaired there to the
# limit, came out of detailed routing at 342 ps against sign-off's 320 ps.
export SLEW_MARGIN = 15
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
# The slew ECO after routing holds every driver to 90% of the 320 ps limit on the extracted wires.
export ECO_SLEW_TARGET_PS = 290
export ECO_ROUNDS = 3

# Fill and stream
export GDS_ALLOW_EMPTY = fakeram.*
