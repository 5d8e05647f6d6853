# trellis_det layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = trellis_det
export DESIGN_NICKNAME = trellis_det
export VERILOG_FILES = $(RTL_COMMON) $(RTL_TOP)
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)

# Corners, with the engine's own view of each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call cell_libs,SS) $(ENGINE_ABSTRACT)/det_engine_slow.lib
export FAST_LIB_FILES = $(call cell_libs,FF) $(ENGINE_ABSTRACT)/det_engine_fast.lib
export TYP_LIB_FILES = $(call cell_libs,TT) $(ENGINE_ABSTRACT)/det_engine_typ.lib
export ADDITIONAL_LEFS = $(ENGINE_ABSTRACT)/det_engine.lef

# Outline from the engine
# Four engines and three channels across, two engines and the spine up, inside a margin without rows.
export TOP_MARGIN = 5
export TOP_CHANNEL = 10
export TOP_SPINE = 10
ENGINE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(ENGINE_ABSTRACT)/det_engine.lef 2>/dev/null)
TOP_WIDTH := $(shell echo $(ENGINE_SIZE) | awk '{printf "%.3f", 2 * $(TOP_MARGIN) + 4 * $$1 + 3 * $(TOP_CHANNEL)}')
TOP_HEIGHT := $(shell echo $(ENGINE_SIZE) | awk '{printf "%.3f", 2 * $(TOP_MARGIN) + 2 * $$2 + $(TOP_SPINE)}')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) $(shell echo $(TOP_WIDTH) $(TOP_HEIGHT) | awk '{printf "%.3f %.3f", $$1 - $(TOP_MARGIN), $$2 - $(TOP_MARGIN)}')

# Floorplan hooks
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# Engine keep-outs
# Rows stop 1 um short of each engine, so the channels keep 8 um of rows.
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Routing
# Signals cross the engines on M6 and M7 alone, because the engines own M1 to M5.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl

# Placement
export PLACE_DENSITY = 0.55
export SKIP_REPORT_METRICS = 1

# Spare cells
# The lattice has one row on the spine's centre line and columns on the channels' centre lines, four pitches
# apart, so no group lands in the rowless die margin.
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_PITCH_UM = $(shell echo $(ENGINE_SIZE) | awk '{printf "%.3f", ($$1 + $(TOP_CHANNEL)) / 4}')
export SPARE_ORIGIN_UM = $(shell echo $(ENGINE_SIZE) | awk '{printf "%.3f %.3f", $(TOP_MARGIN) + $$1 + $(TOP_CHANNEL) / 2, $(TOP_MARGIN) + $$2 + $(TOP_SPINE) / 2}')

# Scan chains, stitched after the first global placement
# Chain e runs through a share of the top's flops and then through engine e's own chains.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_LEVEL = top
export SCAN_COLUMN_WIDTH = 10
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_CHAIN_FILE = $(TOP_WORK)/chains.json
export SCAN_ENGINE_CHAINS = $(ENGINE_WORK)/chains.json

# Clock tree
# The trunk and the H-tree to the engines are placed by the hook, and the tree builder only adds the branch
# to the top's own registers, which is then delayed to meet the engines' registers.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_post.tcl
export CLOCK_TREE_SDC = $(TOP_SDC)
export ENGINE_SLOW_VIEW = $(ENGINE_ABSTRACT)/det_engine_slow.lib
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_PS = 10
export CLOCK_ENGINE_STEP_PS = 60
# Each clock gate whose registers lead the engines' gets delay cells ahead of it, one a round.
export CLOCK_GATE_DELAY_CELL = BUFx2_ASAP7_75t_R
export CLOCK_GATE_STEP_PS = 15
export CLOCK_GATE_ROUNDS = 6
# On the routed wires, a branch more than 15 ps ahead of the engines' registers gets delay cells (about 35 ps
# each, as the routed release 1.1 layout timed them), and one more than 25 ps behind loses one: the engines'
# registers span about 40 ps, so a top branch behind them by less than about 20 ps widens no skew.
export CLOCK_TRIM_INSERT_PS = 15
export CLOCK_TRIM_REMOVE_PS = 25
export CLOCK_TRIM_STEP_PS = 35
export CLOCK_TRIM_ROUNDS = 2
# The top's registers are set 10 ps before the engines' registers' mean, inside their 43 ps span, so that no skew
# widens. The port budgets count from the top's mean clock arrival, and the scan inputs into the engines, which
# cross 100 um of die margin without rows before their first buffer, had lost 13 ps of setup at sign-off when the top
# was set on the engines' mean (+125.5 ps, against release 1.1's +138.2 ps).
export CLOCK_TRIM_OFFSET_PS = 10
# A branch whose registers spread wide is set later, so that its earliest register stays 2 ps after the engines'
# earliest: at an offset alone the top on release 1.1's engine views, whose ungated registers spread over 27 ps,
# came to a flat skew of 54.3 ps against 40.3 ps on the new views.
export CLOCK_TRIM_GUARD_PS = 2
export BALANCE_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export BALANCE_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx24_ASAP7_75t_SL

# Timing repair
# Setup keeps 60 ps for the kit update. Hold is repaired to 5 ps before routing, and to ROUTED_HOLD_MARGIN_PS
# on the extracted routed wires after it: routing moves clock and data wires by a few ps either way, and a margin
# big enough to cover that before routing padded every short scan hop (runs/hold_recovery.rst). Setup is repaired
# again on the routed wires to ROUTED_SETUP_MARGIN_PS, since the slack that placement and the global route's repair
# leave above 60 ps varies by 20 ps or more from run to run, and release 1.0's figures are the floor.
export SETUP_SLACK_MARGIN = 60
export HOLD_SLACK_MARGIN = 5
export ROUTED_HOLD_MARGIN_PS = 10
# The top's worst setup paths are the scan inputs into the engines, which start at the reference register's clock
# arrival: once the routed clock balance set the top's registers on the engines' mean, sign-off timed them 14 ps
# below the flow's extraction (139.5 ps by the flow, +125.5 ps at sign-off, against release 1.1's +138.2 ps), so the
# routed repair aims 15 ps higher.
export ROUTED_SETUP_MARGIN_PS = 150
# Repair slews to 85% of their limit at global route: a hold buffer into an SRAM input, repaired there to the
# limit, came out of detailed routing at 342 ps against sign-off's 320 ps.
export SLEW_MARGIN = 15
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
# The slew ECO after routing holds every driver to 270 ps against the 320 ps limit on the extracted wires, so that
# the kit update's 10% more wire capacitance leaves none over the limit: at 290 ps two drivers of the release 1.1
# layout broke it on the updated kit, and the ECO's design repair then added 454 buffers, over its 4% budget.
export ECO_SLEW_TARGET_PS = 270
export ECO_ROUNDS = 3

# Stream, with the routed engine merged in
export ADDITIONAL_GDS = $(ENGINE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*

# Power feed for sign-off
# Bumps on M9, one per rail every 50 um, staggered, each a 16 um pad contacted at five points along its strap.
export BUMP_PITCH = 50
export BUMP_PAD = 16
export BUMP_CONTACTS = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_rc.tcl
