# Implementation flow through placement

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk
include $(FLOW_ROOT)/tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE_CELLS)" $(LAYOUT_FLOW_ARGS)
ENGINE_CONFIG := $(FLOW_ROOT)/flow/det_engine/config.mk
TOP_CONFIG := $(FLOW_ROOT)/flow/trellis_det/config.mk
ENGINE_FLOW = $(ORFS) DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(ENGINE_WORK) \
  -o $(ENGINE_RESULTS)/1_2_yosys.v -o $(ENGINE_RESULTS)/1_2_yosys.sdc
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Stage keys of each level
# $(call engine_key,stage,files,settings) keys a stage on the files and settings it reads beyond those below:
# the level's settings, constraints and wire RC, the kit and the stock flow's own scripts, and its command line.
STOCK_FLOW_FILES = $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts $(FLOW_HOME)/util
ENGINE_KEY_FILES = $(ENGINE_CONFIG) $(FLOW_ROOT)/flow/common.mk $(ENGINE_SDC) $(SDC_HELPER_DIR)/sdc.tcl \
  $(FLOW_SCRIPTS)/wire_rc.tcl $(KIT_KEY_FILES) $(STOCK_FLOW_FILES)
TOP_KEY_FILES = $(TOP_CONFIG) $(FLOW_ROOT)/flow/common.mk $(TOP_SDC) $(SDC_HELPER_DIR)/sdc.tcl \
  $(FLOW_SCRIPTS)/wire_rc.tcl $(KIT_KEY_FILES) $(STOCK_FLOW_FILES)
engine_key = $(call content_key,$(FLOW_KEYS)/det_engine_$(1).key,$(ENGINE_KEY_FILES) $(2),$(ENGINE_FLOW) $(3))
top_key = $(call content_key,$(FLOW_KEYS)/trellis_det_$(1).key,$(TOP_KEY_FILES) $(2),$(TOP_FLOW) $(3))

.PHONY: synth-engine place-engine cts-engine grt-engine route-engine report-engine abstract-engine synth-top place-top \
  cts-top grt-top route-top report-top bump-sources flow-ci pictures

# Engine synthesis
synth-engine: $(ENGINE_NETLIST)

ENGINE_SYNTH = $(call synthesize,det_engine,$(RTL_COMMON) $(RTL_ENGINE),$(ENGINE_SDC),$(SRAM_LIBS),$(SRAM_LEFS),$(ENGINE_WORK)/synth)

$(ENGINE_NETLIST): $(call content_key,$(FLOW_KEYS)/det_engine_synth.key,$(RTL_COMMON) $(RTL_ENGINE) $(ENGINE_SDC) \
  $(SDC_HELPER_DIR)/sdc.tcl $(SYNTH_SCRIPT) $(KIT_KEY_FILES),$(ENGINE_SYNTH))
	$(ENGINE_SYNTH)

# Engine floorplan, one rule for each restart point
$(ENGINE_RESULTS)/1_synth.odb: $(ENGINE_NETLIST) $(call engine_key,1_synth)
	mkdir -p $(ENGINE_RESULTS)
	cp $(ENGINE_NETLIST) $(ENGINE_RESULTS)/1_2_yosys.v
	cp $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(ENGINE_FLOW) do-1_synth

$(ENGINE_RESULTS)/2_1_floorplan.odb: $(ENGINE_RESULTS)/1_synth.odb \
  $(call engine_key,2_1_floorplan,$(FLOW_SCRIPTS)/engine_pins.tcl $(FLOW_SCRIPTS)/scan_swap.tcl \
  $(FLOW_SCRIPTS)/floorplan_dont_use.tcl)
	$(ENGINE_FLOW) do-2_1_floorplan

# The steps are named one by one, because the stock flow would judge its own files by date.
$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE_RESULTS)/2_1_floorplan.odb \
  $(call engine_key,2_floorplan,$(FLOW_SCRIPTS)/engine_macros.tcl $(FLOW_SCRIPTS)/engine_pdn.tcl)
	$(ENGINE_FLOW) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Engine placement
$(ENGINE_RESULTS)/3_3_place_gp.odb: $(ENGINE_RESULTS)/2_floorplan.odb \
  $(call engine_key,3_3_place_gp,$(FLOW_SCRIPTS)/scan_stitch.tcl)
	$(ENGINE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The scan stitch in global placement writes the chain file.
$(ENGINE_WORK)/chains.json: $(ENGINE_RESULTS)/3_3_place_gp.odb
	test -s $@

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_RESULTS)/3_3_place_gp.odb \
  $(call engine_key,3_place,$(FLOW_SCRIPTS)/port_buffers.tcl $(FLOW_SCRIPTS)/spares.tcl)
	$(ENGINE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Engine clock tree
$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE_RESULTS)/3_place.odb \
  $(call engine_key,4_cts,$(FLOW_SCRIPTS)/engine_cts_pre.tcl $(FLOW_SCRIPTS)/engine_cts_post.tcl \
  $(FLOW_SCRIPTS)/scan_order.tcl)
	$(ENGINE_FLOW) do-4_1_cts do-4_cts

# Engine routing, fill and stream
$(ENGINE_RESULTS)/5_1_grt.odb: $(ENGINE_RESULTS)/4_cts.odb $(call engine_key,5_1_grt,$(FLOW_SCRIPTS)/grt_post.tcl)
	$(ENGINE_FLOW) do-5_1_grt

# Routing, then timing repair and the slew ECO on the extracted routed wires
$(ENGINE_RESULTS)/5_route.odb: $(ENGINE_RESULTS)/5_1_grt.odb \
  $(call engine_key,5_route,$(ROUTED_REPAIR_TCL) $(FLOW_SCRIPTS)/sram_clock_derate.tcl $(FLOW_SCRIPTS)/eco_slew.tcl)
	$(ENGINE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ENGINE_FLOW) run RUN_SCRIPT=$(ROUTED_REPAIR_TCL) RUN_LOG_NAME_STEM=5_3_repair
	$(ENGINE_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco

$(ENGINE_RESULTS)/6_final.def: $(ENGINE_RESULTS)/5_route.odb $(call engine_key,6_final)
	$(ENGINE_FLOW) do-finish

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/6_final.def $(call engine_key,6_final_gds)
	$(ENGINE_FLOW) do-gds

# The finishing step writes the database with the DEF; the ECO starts from it.
$(ENGINE_RESULTS)/6_final.odb: $(ENGINE_RESULTS)/6_final.def
	test -s $@

cts-engine: $(ENGINE_RESULTS)/4_cts.odb
grt-engine: $(ENGINE_RESULTS)/5_1_grt.odb
route-engine: $(ENGINE_RESULTS)/6_final.gds

# Picture of a level
# $(1) LEFs, $(2) DEF, $(3) PNG
define picture
	@echo "picture: $(3)"
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)/asap7_tech_1x_201209.lef $(1)" PICTURE_DEF=$(2) \
	  PICTURE_PNG=$(3) PICTURE_WIDTH=500 $(PICTURE_EXE) -exit -no_splash $(FLOW_SCRIPTS)/save_picture.tcl
	test -s $(3)
endef
PICTURE_EXE ?= openroad
PICTURE_KEY := $(call content_key,$(FLOW_KEYS)/picture.key,$(FLOW_SCRIPTS)/save_picture.tcl $(KIT_KEY_FILES),\
  $(PICTURE_EXE) $(value picture))

# Engine reports, views and picture
$(ENGINE_WORK)/reports/%/summary.txt: $(ENGINE_RESULTS)/%.odb \
  $(call engine_key,report_place,$(FLOW_SCRIPTS)/report_place.tcl)
	$(ENGINE_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=report_$* \
	  PLACE_STAGE=$* PLACE_REPORT_DIR=$(ENGINE_WORK)/reports/$*

$(ENGINE_WORK)/det_engine.png: $(ENGINE_WORK)/reports/3_place/summary.txt $(PICTURE_KEY)
	$(call picture,$(CELL_LEFS) $(SRAM_LEFS),$(ENGINE_WORK)/reports/3_place/det_engine.def,$@)

place-engine: $(ENGINE_WORK)/reports/3_place/summary.txt $(ENGINE_WORK)/det_engine.png

abstract-engine: $(ENGINE_ABSTRACT)/det_engine.lef

$(ENGINE_ABSTRACT)/det_engine.lef: $(ENGINE_RESULTS)/6_final.def \
  $(call engine_key,abstract,$(ENGINE_VIEW_SDC) $(FLOW_SCRIPTS)/write_abstract.tcl)
	$(foreach corner,slow typ fast,$(ENGINE_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) ABSTRACT_SOURCE=6_final \
	  ABSTRACT_DIR=$(ENGINE_ABSTRACT) ABSTRACT_LEF_CORNER=slow VIEW_SDC=$(ENGINE_VIEW_SDC) &&) true
	test -s $@

$(ENGINE_ABSTRACT)/det_engine_slow.lib $(ENGINE_ABSTRACT)/det_engine_fast.lib $(ENGINE_ABSTRACT)/det_engine_typ.lib: \
  $(ENGINE_ABSTRACT)/det_engine.lef

# CI: engine through global placement, held to its constraints and floorplan
flow-ci: $(ENGINE_WORK)/reports/3_3_place_gp/summary.txt
	$(call check_constraint_log,$(ENGINE_WORK)/logs/asap7/det_engine/base/1_synth.log)

# Top synthesis against the engine's slow view
synth-top: $(TOP_NETLIST)

TOP_SYNTH = $(call synthesize,trellis_det,$(RTL_COMMON) $(RTL_TOP),$(TOP_SDC),$(ENGINE_ABSTRACT)/det_engine_slow.lib,$(ENGINE_ABSTRACT)/det_engine.lef,$(TOP_WORK)/synth)

# The LEF is named as well, because make takes the date of a view that its rule writes as a side effect from
# before the rule ran.
$(TOP_NETLIST): $(ENGINE_ABSTRACT)/det_engine_slow.lib $(ENGINE_ABSTRACT)/det_engine.lef \
  $(call content_key,$(FLOW_KEYS)/trellis_det_synth.key,$(RTL_COMMON) $(RTL_TOP) $(TOP_SDC) $(SDC_HELPER_DIR)/sdc.tcl \
  $(SYNTH_SCRIPT) $(KIT_KEY_FILES),$(TOP_SYNTH))
	$(TOP_SYNTH)

# Top floorplan and placement
$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(call top_key,1_synth)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth

$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(ENGINE_ABSTRACT)/det_engine.lef \
  $(call top_key,2_1_floorplan,$(FLOW_SCRIPTS)/top_pins.tcl $(FLOW_SCRIPTS)/scan_swap.tcl \
  $(FLOW_SCRIPTS)/floorplan_dont_use.tcl)
	$(TOP_FLOW) do-2_1_floorplan

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/2_1_floorplan.odb \
  $(call top_key,2_floorplan,$(FLOW_SCRIPTS)/top_macros.tcl $(FLOW_SCRIPTS)/top_pdn.tcl)
	$(TOP_FLOW) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(ENGINE_WORK)/chains.json \
  $(call top_key,3_3_place_gp,$(FLOW_SCRIPTS)/scan_stitch.tcl)
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_WORK)/chains.json: $(TOP_RESULTS)/3_3_place_gp.odb
	test -s $@

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(call top_key,3_place,$(FLOW_SCRIPTS)/spares.tcl)
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Top clock tree
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb \
  $(call top_key,4_cts,$(FLOW_SCRIPTS)/top_cts_pre.tcl $(FLOW_SCRIPTS)/top_cts_post.tcl \
  $(FLOW_SCRIPTS)/scan_order.tcl $(FLOW_SCRIPTS)/clock_procs.tcl)
	$(TOP_FLOW) do-4_1_cts do-4_cts

# Top routing, fill and stream
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call top_key,5_1_grt,$(FLOW_SCRIPTS)/grt_post.tcl)
	$(TOP_FLOW) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb \
  $(call top_key,5_route,$(ROUTED_REPAIR_TCL) $(FLOW_SCRIPTS)/sram_clock_derate.tcl $(FLOW_SCRIPTS)/eco_slew.tcl \
  $(FLOW_SCRIPTS)/top_clock_trim.tcl \
  $(FLOW_SCRIPTS)/clock_procs.tcl)
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/top_clock_trim.tcl RUN_LOG_NAME_STEM=5_3_clock
	$(TOP_FLOW) run RUN_SCRIPT=$(ROUTED_REPAIR_TCL) RUN_LOG_NAME_STEM=5_3_repair
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco

$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/5_route.odb $(call top_key,6_final,$(FLOW_SCRIPTS)/top_final_rc.tcl)
	$(TOP_FLOW) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(ENGINE_RESULTS)/6_final.gds $(call top_key,6_final_gds)
	$(TOP_FLOW) do-gds

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.def
	test -s $@

cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/6_final.gds

$(TOP_WORK)/reports/%/summary.txt: $(TOP_RESULTS)/%.odb \
  $(call top_key,report_place,$(FLOW_SCRIPTS)/report_place.tcl)
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=report_$* \
	  PLACE_STAGE=$* PLACE_REPORT_DIR=$(TOP_WORK)/reports/$*

$(TOP_WORK)/trellis_det.png: $(TOP_WORK)/reports/3_place/summary.txt $(PICTURE_KEY)
	$(call picture,$(CELL_LEFS) $(ENGINE_ABSTRACT)/det_engine.lef,$(TOP_WORK)/reports/3_place/trellis_det.def,$@)

place-top: $(TOP_WORK)/reports/3_place/summary.txt $(TOP_WORK)/trellis_det.png

# Pictures of the routed levels
$(ENGINE_WORK)/det_engine_routed.png: $(ENGINE_RESULTS)/6_final.def $(PICTURE_KEY)
	$(call picture,$(CELL_LEFS) $(SRAM_LEFS),$(ENGINE_RESULTS)/6_final.def,$@)

$(TOP_WORK)/trellis_det_routed.png: $(TOP_RESULTS)/6_final.def $(PICTURE_KEY)
	$(call picture,$(CELL_LEFS) $(ENGINE_ABSTRACT)/det_engine.lef,$(TOP_RESULTS)/6_final.def,$@)

pictures: $(ENGINE_WORK)/det_engine_routed.png $(TOP_WORK)/trellis_det_routed.png

# Routed layout reports
$(ENGINE_WORK)/reports/final/summary.txt: $(ENGINE_RESULTS)/6_final.def \
  $(call engine_key,report_final,$(FLOW_SCRIPTS)/report_final.tcl)
	$(ENGINE_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_final.tcl RUN_LOG_NAME_STEM=report_final \
	  FINAL_REPORT_DIR=$(ENGINE_WORK)/reports/final

$(TOP_WORK)/reports/final/summary.txt: $(TOP_RESULTS)/6_final.def \
  $(call top_key,report_final,$(FLOW_SCRIPTS)/report_final.tcl)
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_final.tcl RUN_LOG_NAME_STEM=report_final \
	  FINAL_REPORT_DIR=$(TOP_WORK)/reports/final

# Clock arrival of each gated branch of the top, beside the engines'
$(TOP_WORK)/reports/clock_branches.txt: $(TOP_RESULTS)/6_final.def \
  $(call top_key,clock_branches,$(FLOW_SCRIPTS)/report_clock_branches.tcl $(FLOW_SCRIPTS)/clock_procs.tcl)
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_clock_branches.tcl RUN_LOG_NAME_STEM=clock_branches \
	  BRANCH_STAGE=6_final BRANCH_REPORT=$@
	cat $@

.PHONY: clock-branches
clock-branches: $(TOP_WORK)/reports/clock_branches.txt

# Cells of the layout's don't-use list in each stage's database of both levels
DONT_USE_STAGES := 1_synth 2_1_floorplan 2_floorplan 3_3_place_gp 3_place 4_cts 5_1_grt 5_route 6_final
count_dont_use = $(foreach stage,$(DONT_USE_STAGES),$(1) run RUN_SCRIPT=$(FLOW_SCRIPTS)/count_dont_use.tcl \
  RUN_LOG_NAME_STEM=dont_use_$(stage) COUNT_DB=$(2)/$(stage).odb COUNT_STAGE=$(3)/$(stage) | grep "^dont-use:" &&) true

.PHONY: dont-use-stages
dont-use-stages: $(ENGINE_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def
	$(call count_dont_use,$(ENGINE_FLOW),$(ENGINE_RESULTS),det_engine)
	$(call count_dont_use,$(TOP_FLOW),$(TOP_RESULTS),trellis_det)

report-engine: $(ENGINE_WORK)/reports/final/summary.txt
report-top: $(TOP_WORK)/reports/final/summary.txt

# Bump contacts of the top for the sign-off configuration
bump-sources: $(TOP_RESULTS)/2_floorplan.odb $(FLOW_SCRIPTS)/bump_sources.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/bump_sources.tcl RUN_LOG_NAME_STEM=bump_sources \
	  BUMP_DATABASE=$(TOP_RESULTS)/2_floorplan.odb BUMP_SOURCES=$(TOP_WORK)/bump_sources.toml
	@echo "bump contacts: $(TOP_WORK)/bump_sources.toml, the [power] sources of signoff/trellis_det.toml"

# Hold paths at the fast corner by class, after the clock tree and once routed
# Each end under HOLD_PATHS_SLACK_PS goes into the report with its slack, the delay of the hold buffers on its
# worst path and the clock arrivals at launch and capture; the log sums them by class.
HOLD_PATHS_SLACK_PS ?= 200
hold_paths = $(foreach stage,4_cts 6_final,$(1) run RUN_SCRIPT=$(FLOW_SCRIPTS)/hold_paths.tcl \
  RUN_LOG_NAME_STEM=hold_paths_$(stage) HOLD_STAGE=$(stage) HOLD_PATHS_SLACK_PS=$(HOLD_PATHS_SLACK_PS) \
  HOLD_PATHS_REPORT=$(2)/reports/hold_paths_$(stage).tsv &&) true

.PHONY: hold-paths
hold-paths: $(ENGINE_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def
	$(call hold_paths,$(ENGINE_FLOW),$(ENGINE_WORK))
	$(call hold_paths,$(TOP_FLOW),$(TOP_WORK))
