# Kit-update ECO of both levels

ECO_BUILD ?= $(FLOW_ROOT)/build/eco
ECO_START_ENGINE ?= $(ENGINE_RESULTS)/6_final.odb
ECO_START_TOP ?= $(TOP_RESULTS)/6_final.odb
ECO_START_CHAINS ?= $(ENGINE_WORK)/chains.json
ECO_THREADS ?= $(FLOW_THREADS)
ECO_TABLE ?= $(FLOW_ROOT)/eco/kit_update/replacements.tsv
ECO_SCRIPTS := $(FLOW_ROOT)/eco/scripts
ECO_KIT := $(KIT_UPDATE_PLATFORM)

# Limits of the ECO
# Setup, hold and slew are repaired to small margins only, because every buffer and resize beyond the
# replacements counts against the 4% budget.
ECO_CHANGE_PERCENT ?= 4
ECO_SETUP_MARGIN ?= 10
# Slack that the flow's timing repair on the routed wires aims for after the ECO's own routing. Without it the
# start of release 1.1 came out of the engine's ECO at +14.3 ps of setup at sign-off, under the +18.3 ps of release
# 1.0, and the ECO's own repair on the extracted wires could not gain on its two worst paths (runs/hold_recovery.rst).
ECO_ROUTED_SETUP_MARGIN ?= 20
# The top's own margin: the kit's replacements of AO and OA gates with more than three inputs lengthen the register
# file's 32-bit counter compares, and at a margin of 20 ps the updated top came out at +94.0 ps by the flow's
# extraction, under the floor of release 1.1's updated top (+114.7 ps at sign-off, less 5 ps). In release 1.1 the
# ECO's design repair had sharpened those paths by the way, with 185 buffers and 95 resizes for one slew violation.
# Its repair sizes cells only: with buffering as well it reached +136 ps with 212 new buffers, which took the top's
# changes beyond the replacements to 2.28%, over release 1.1's 1.60%.
ECO_TOP_ROUTED_SETUP_MARGIN ?= 125
ECO_TOP_SETUP_REPAIR_ARGS ?= -skip_buffering -skip_gate_cloning -skip_pin_swap
ECO_ROUTED_HOLD_MARGIN ?= 8
ECO_HOLD_MARGIN ?= 5
ECO_SLEW_MARGIN ?= 0
ECO_PARTIAL_TABLE ?= 0

ECO_ENGINE_WORK := $(ECO_BUILD)/det_engine
ECO_ENGINE_RESULTS := $(ECO_ENGINE_WORK)/results/asap7/det_engine/base
ECO_ENGINE_LOGS := $(ECO_ENGINE_WORK)/logs/asap7/det_engine/base
ECO_ENGINE_ABSTRACT := $(ECO_ENGINE_WORK)/abstract
ECO_TOP_WORK := $(ECO_BUILD)/trellis_det
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/trellis_det/base
ECO_TOP_LOGS := $(ECO_TOP_WORK)/logs/asap7/trellis_det/base

# The flow on the updated kit, with the ECO build as its own
# FLOW_BUILD points the top's configuration at the ECO engine's views and stream.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(ECO_THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE_CELLS)" $(LAYOUT_FLOW_ARGS) FLOW_BUILD=$(ECO_BUILD) \
  PLATFORM_DIR=$(ECO_KIT) KIT_DIR=$(ECO_KIT) ECO_TABLE=$(ECO_TABLE) ECO_BANNED=$(KIT_UPDATE_BANNED) \
  ECO_CHANGE_PERCENT=$(ECO_CHANGE_PERCENT) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ROUTED_SETUP_MARGIN_PS=$(ECO_ROUTED_SETUP_MARGIN) ROUTED_HOLD_MARGIN_PS=$(ECO_ROUTED_HOLD_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_PARTIAL_TABLE=$(ECO_PARTIAL_TABLE)
ECO_ENGINE_FLOW = $(ECO_ORFS) DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(ECO_ENGINE_WORK)
ECO_TOP_FLOW = $(ECO_ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_TOP_WORK) \
  ROUTED_SETUP_MARGIN_PS=$(ECO_TOP_ROUTED_SETUP_MARGIN) ROUTED_SETUP_REPAIR_ARGS="$(ECO_TOP_SETUP_REPAIR_ARGS)"
ECO_TCL := $(ECO_SCRIPTS)/eco.tcl $(ECO_SCRIPTS)/eco_procs.tcl $(ECO_SCRIPTS)/eco_weak_drivers.tcl

# Content keys of the ECO's stages, as flow/flow.mk keys the flow's: the level's settings and constraints, the
# stock flow, the updated kit copy and the ECO's command line, with each stage's own scripts and inputs
ECO_KEYS := $(ECO_BUILD)/keys
ECO_ENGINE_KEY_FILES = $(ENGINE_CONFIG) $(FLOW_ROOT)/flow/common.mk $(ENGINE_SDC) $(SDC_HELPER_DIR)/sdc.tcl \
  $(FLOW_SCRIPTS)/wire_rc.tcl $(KIT_UPDATE_REPORT) $(STOCK_FLOW_FILES)
ECO_TOP_KEY_FILES = $(TOP_CONFIG) $(FLOW_ROOT)/flow/common.mk $(TOP_SDC) $(SDC_HELPER_DIR)/sdc.tcl \
  $(FLOW_SCRIPTS)/wire_rc.tcl $(KIT_UPDATE_REPORT) $(STOCK_FLOW_FILES)
eco_engine_key = $(call content_key,$(ECO_KEYS)/det_engine_$(1).key,$(ECO_ENGINE_KEY_FILES) $(2),$(ECO_ENGINE_FLOW) $(3))
eco_top_key = $(call content_key,$(ECO_KEYS)/trellis_det_$(1).key,$(ECO_TOP_KEY_FILES) $(2),$(ECO_TOP_FLOW) $(3))

.PHONY: eco eco-engine eco-top

eco: eco-engine eco-top

eco-engine: $(ECO_ENGINE_RESULTS)/6_final.gds $(ECO_ENGINE_ABSTRACT)/det_engine.lef $(ECO_ENGINE_WORK)/chains.json \
  $(ECO_ENGINE_WORK)/banned.txt

eco-top: $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_WORK)/banned.txt

# Check that a run read the updated kit's wire RC and extraction rules
define eco_check_kit
	@grep -qF "ECO: wire RC from $(realpath $(ECO_KIT))/setRC.tcl" $(1) || \
	  { echo "eco: $(1) does not show the updated setRC.tcl"; exit 1; }
	@grep -qF "ECO: extraction rules $(realpath $(ECO_KIT))/rcx_patterns.rules" $(1) || \
	  { echo "eco: $(1) does not show the updated rcx_patterns.rules"; exit 1; }
	@echo "eco: $(1) read the updated wire RC and extraction rules"
endef

# Count the banned instances left in a final netlist
# $(1) netlist, $(2) level, $(3) output
define eco_count_banned
	$(PYTHON) $(FLOW_ROOT)/eco/kit_update/count_banned.py $(1) --banned $(KIT_UPDATE_BANNED) --top $(2) > $(3)
	@grep "^count:" $(3)
	@if [ "$(ECO_PARTIAL_TABLE)" != 1 ] && ! grep -q "^count: 0 banned instances" $(3); then \
	  echo "eco: banned instances left in $(1)"; exit 1; fi
endef

# Engine ECO, from the start database to 5_route.odb
# The flow's routed timing repair follows, as after the first route. The port stage then splits each long wire
# from a port buffer to an output port whose slew, with the constraints' port load, is over the slew target: the
# ECO engine's view had given two ports 344 ps at the top against the 320 ps limit (the original layouts keep their
# wires, as the specification says). The flow's slew stage resizes drivers: detailed routes around the SRAMs' pins
# left hold buffers at 334 ps against the 320 ps limit, which only a resize timed on the extracted wire cures. A
# delay cell that a repair took as a plain buffer has no larger size, so the last stage swaps such a driver for a
# buffer.
$(ECO_ENGINE_RESULTS)/5_route.odb: $(ECO_START_ENGINE) \
  $(call eco_engine_key,5_route,$(ECO_TABLE) $(ECO_TCL) $(ROUTED_REPAIR_TCL) $(FLOW_SCRIPTS)/sram_clock_derate.tcl \
  $(FLOW_SCRIPTS)/port_splits.tcl \
  $(FLOW_SCRIPTS)/eco_slew.tcl) | $(KIT_UPDATE_REPORT)
	mkdir -p $(ECO_ENGINE_RESULTS)
	cp $(ECO_START_ENGINE) $(ECO_ENGINE_RESULTS)/5_eco_start.odb
	cp $(basename $(ECO_START_ENGINE)).sdc $(ECO_ENGINE_RESULTS)/5_eco_start.sdc
	$(ECO_ENGINE_FLOW) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(call eco_check_kit,$(ECO_ENGINE_LOGS)/5_eco.log)
	$(ECO_ENGINE_FLOW) run RUN_SCRIPT=$(ROUTED_REPAIR_TCL) RUN_LOG_NAME_STEM=5_3_repair
	$(ECO_ENGINE_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/port_splits.tcl RUN_LOG_NAME_STEM=5_3_ports
	$(ECO_ENGINE_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ECO_ENGINE_FLOW) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco_weak_drivers.tcl RUN_LOG_NAME_STEM=5_5_weak

$(ECO_ENGINE_RESULTS)/6_final.def: $(ECO_ENGINE_RESULTS)/5_route.odb $(call eco_engine_key,6_final)
	$(ECO_ENGINE_FLOW) do-finish

$(ECO_ENGINE_RESULTS)/6_final.gds: $(ECO_ENGINE_RESULTS)/6_final.def $(call eco_engine_key,6_final_gds)
	$(ECO_ENGINE_FLOW) do-gds

$(ECO_ENGINE_WORK)/banned.txt: $(ECO_ENGINE_RESULTS)/6_final.def
	$(call eco_count_banned,$(ECO_ENGINE_RESULTS)/6_final.v,det_engine,$@)

# The scan chains keep their flops' names, so the start's chain file holds.
$(ECO_ENGINE_WORK)/chains.json: $(ECO_START_CHAINS)
	mkdir -p $(@D)
	cp $< $@

# Engine views on the updated kit, one corner a session
$(ECO_ENGINE_ABSTRACT)/det_engine.lef: $(ECO_ENGINE_RESULTS)/6_final.def \
  $(call eco_engine_key,abstract,$(ENGINE_VIEW_SDC) $(FLOW_SCRIPTS)/write_abstract.tcl)
	$(foreach corner,slow typ fast,$(ECO_ENGINE_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) ABSTRACT_SOURCE=6_final \
	  ABSTRACT_DIR=$(ECO_ENGINE_ABSTRACT) ABSTRACT_LEF_CORNER=slow VIEW_SDC=$(ENGINE_VIEW_SDC) &&) true
	test -s $@

$(ECO_ENGINE_ABSTRACT)/det_engine_slow.lib $(ECO_ENGINE_ABSTRACT)/det_engine_fast.lib \
  $(ECO_ENGINE_ABSTRACT)/det_engine_typ.lib: $(ECO_ENGINE_ABSTRACT)/det_engine.lef

# Top ECO on the ECO engine's views
$(ECO_TOP_RESULTS)/5_route.odb: $(ECO_START_TOP) $(ECO_ENGINE_ABSTRACT)/det_engine.lef $(ECO_ENGINE_WORK)/chains.json \
  $(call eco_top_key,5_route,$(ECO_TABLE) $(ECO_TCL) $(ROUTED_REPAIR_TCL) $(FLOW_SCRIPTS)/sram_clock_derate.tcl \
  $(FLOW_SCRIPTS)/port_splits.tcl \
  $(FLOW_SCRIPTS)/eco_slew.tcl) | $(KIT_UPDATE_REPORT)
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(ECO_START_TOP) $(ECO_TOP_RESULTS)/5_eco_start.odb
	cp $(basename $(ECO_START_TOP)).sdc $(ECO_TOP_RESULTS)/5_eco_start.sdc
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_eco
	$(call eco_check_kit,$(ECO_TOP_LOGS)/5_eco.log)
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(ROUTED_REPAIR_TCL) RUN_LOG_NAME_STEM=5_3_repair
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/port_splits.tcl RUN_LOG_NAME_STEM=5_3_ports
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco_weak_drivers.tcl RUN_LOG_NAME_STEM=5_5_weak

$(ECO_TOP_RESULTS)/6_final.def: $(ECO_TOP_RESULTS)/5_route.odb $(call eco_top_key,6_final)
	$(ECO_TOP_FLOW) do-finish

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_final.def $(ECO_ENGINE_RESULTS)/6_final.gds $(call eco_top_key,6_final_gds)
	$(ECO_TOP_FLOW) do-gds

$(ECO_TOP_WORK)/banned.txt: $(ECO_TOP_RESULTS)/6_final.def
	$(call eco_count_banned,$(ECO_TOP_RESULTS)/6_final.v,trellis_det,$@)

# Routed layout reports of the ECO, setup at the slow corner and hold at the fast one
.PHONY: eco-report
eco-report: $(ECO_ENGINE_WORK)/reports/final/summary.txt $(ECO_TOP_WORK)/reports/final/summary.txt

$(ECO_ENGINE_WORK)/reports/final/summary.txt: $(ECO_ENGINE_RESULTS)/6_final.def \
  $(call eco_engine_key,report_final,$(FLOW_SCRIPTS)/report_final.tcl)
	$(ECO_ENGINE_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_final.tcl RUN_LOG_NAME_STEM=report_final \
	  FINAL_REPORT_DIR=$(ECO_ENGINE_WORK)/reports/final

$(ECO_TOP_WORK)/reports/final/summary.txt: $(ECO_TOP_RESULTS)/6_final.def \
  $(call eco_top_key,report_final,$(FLOW_SCRIPTS)/report_final.tcl)
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_final.tcl RUN_LOG_NAME_STEM=report_final \
	  FINAL_REPORT_DIR=$(ECO_TOP_WORK)/reports/final
