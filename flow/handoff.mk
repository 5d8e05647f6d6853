# Hand-off of both kits

HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff
HANDOFF_MODES := func shift
PYTHON ?= python3

# Files of one level's delivery
handoff_views = $(1).gds $(1).lef $(1).v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
handoff_files = $(call handoff_views,$(1)) $(1)_pins.txt
view_paths = $(addprefix $(1)/,$(call handoff_views,$(2)))

# ECO results on the updated kit
# The defaults follow the ECO's own make fragment, which sets the same names when it is included.
ECO_BUILD ?= $(FLOW_ROOT)/build/eco
ECO_KIT ?= $(or $(KIT_UPDATE_PLATFORM),$(FLOW_ROOT)/build/kit_update/asap7)
ECO_ENGINE_WORK ?= $(ECO_BUILD)/det_engine
ECO_ENGINE_RESULTS ?= $(ECO_ENGINE_WORK)/results/asap7/det_engine/base
ECO_ENGINE_ABSTRACT ?= $(ECO_ENGINE_WORK)/abstract
ECO_TOP_WORK ?= $(ECO_BUILD)/trellis_det
ECO_TOP_RESULTS ?= $(ECO_TOP_WORK)/results/asap7/trellis_det/base
ECO_TOP_ABSTRACT ?= $(ECO_TOP_WORK)/abstract
ECO_VIEWS ?= $(ECO_BUILD)/views

# Flow runs on the updated kit
# FLOW_BUILD points the top's configuration at the ECO engine's abstract and timing views.
HANDOFF_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE_CELLS)" $(LAYOUT_FLOW_ARGS) FLOW_BUILD=$(ECO_BUILD) \
  PLATFORM_DIR=$(ECO_KIT) KIT_DIR=$(ECO_KIT)
ECO_ENGINE_FLOW ?= $(HANDOFF_ECO_ORFS) DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(ECO_ENGINE_WORK)
ECO_TOP_FLOW ?= $(HANDOFF_ECO_ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_TOP_WORK)

.PHONY: handoff handoff-original handoff-updated handoff-original-engine handoff-original-top \
  handoff-updated-engine handoff-updated-top test-pin-order

handoff: handoff-original handoff-updated

handoff-original: handoff-original-engine handoff-original-top

handoff-updated: handoff-updated-engine handoff-updated-top

# Gather one level's delivery
# $(1) view folder, $(2) level, $(3) routed DEF, $(4) delivery folder
# Views that are missing are left for the check, which names them all at once.
define handoff_level
	@echo "handoff: $(2) from $(1) into $(4)"
	rm -rf $(4) && mkdir -p $(4)
	@for view in $(call handoff_views,$(2)); do \
	  if [ -s $(1)/$$view ]; then cp $(1)/$$view $(4)/$$view || exit 1; fi; done
	@if [ -s $(4)/$(2).lef ] && [ -s $(3) ]; then \
	  $(PYTHON) $(FLOW_ROOT)/scripts/pin_order.py --def $(3) --lef $(4)/$(2).lef --out $(4)/$(2)_pins.txt; \
	else echo "handoff: no pin order for $(2) without $(4)/$(2).lef and $(3)"; fi
	$(call handoff_check,$(4),$(2))
endef

# Check that every file of a delivery is present and not empty
define handoff_check
	@missing=""; for file in $(call handoff_files,$(2)); do test -s $(1)/$$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: FAILED, $(1) lacks$$missing"; exit 1; fi; \
	echo "handoff: $(1) holds all $(words $(call handoff_files,$(2))) files"
endef

# Original kit
# The views come from views.mk, whose shift constraints are written last and stand for the whole set.
handoff-original-engine: $(ENGINE_VIEWS)/det_engine_shift.sdc $(ENGINE_RESULTS)/6_final.def
	$(call handoff_level,$(ENGINE_VIEWS),det_engine,$(ENGINE_RESULTS)/6_final.def,$(HANDOFF_DIR)/original/det_engine)

handoff-original-top: $(TOP_VIEWS)/trellis_det_shift.sdc $(TOP_RESULTS)/6_final.def
	$(call handoff_level,$(TOP_VIEWS),trellis_det,$(TOP_RESULTS)/6_final.def,$(HANDOFF_DIR)/original/trellis_det)

# Updated kit
# The ECO writes the engine's abstract for the top; the top's own abstract is written here, as views.mk does for
# the original kit.
$(ECO_TOP_ABSTRACT)/trellis_det.lef: $(ECO_TOP_RESULTS)/6_final.def $(ECO_ENGINE_ABSTRACT)/det_engine.lef
	$(ECO_TOP_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow \
	  ABSTRACT_SOURCE=6_final ABSTRACT_DIR=$(ECO_TOP_ABSTRACT) ABSTRACT_LEF_CORNER=slow VIEW_SDC=$(TOP_VIEW_SDC)
	test -s $@

$(call view_paths,$(ECO_VIEWS)/det_engine,det_engine) &: $(ECO_ENGINE_RESULTS)/6_final.gds \
  $(ECO_ENGINE_ABSTRACT)/det_engine.lef $(FLOW_SCRIPTS)/write_views.tcl
	$(call write_views,$(ECO_ENGINE_FLOW),$(ECO_ENGINE_RESULTS),det_engine,$(ECO_VIEWS)/det_engine,$(ENGINE_VIEW_SDC),$(ENGINE_SDC),$(ENGINE_SHIFT_SDC),$(ECO_ENGINE_ABSTRACT)/det_engine.lef)

$(call view_paths,$(ECO_VIEWS)/trellis_det,trellis_det) &: $(ECO_TOP_RESULTS)/6_final.gds \
  $(ECO_TOP_ABSTRACT)/trellis_det.lef $(FLOW_SCRIPTS)/write_views.tcl
	$(call write_views,$(ECO_TOP_FLOW),$(ECO_TOP_RESULTS),trellis_det,$(ECO_VIEWS)/trellis_det,$(TOP_VIEW_SDC),$(TOP_SDC),$(TOP_SHIFT_SDC),$(ECO_TOP_ABSTRACT)/trellis_det.lef)

handoff-updated-engine: $(call view_paths,$(ECO_VIEWS)/det_engine,det_engine) $(ECO_ENGINE_RESULTS)/6_final.def
	$(call handoff_level,$(ECO_VIEWS)/det_engine,det_engine,$(ECO_ENGINE_RESULTS)/6_final.def,$(HANDOFF_DIR)/updated/det_engine)

handoff-updated-top: $(call view_paths,$(ECO_VIEWS)/trellis_det,trellis_det) $(ECO_TOP_RESULTS)/6_final.def
	$(call handoff_level,$(ECO_VIEWS)/trellis_det,trellis_det,$(ECO_TOP_RESULTS)/6_final.def,$(HANDOFF_DIR)/updated/trellis_det)

# Pin order script against its bad inputs
test-pin-order:
	$(PYTHON) $(FLOW_ROOT)/tests/cases/pin_order/run_cases.py --work $(HANDOFF_DIR)/cases
