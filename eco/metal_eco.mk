# Metal-only ECO of both levels

METAL_BUILD ?= $(FLOW_ROOT)/build/metal_eco
METAL_START_ENGINE ?= $(ENGINE_RESULTS)/6_final.odb
METAL_START_TOP ?= $(TOP_RESULTS)/6_final.odb
METAL_CHANGES_ENGINE ?= $(FLOW_ROOT)/eco/metal/trial_engine.tcl
METAL_CHANGES_TOP ?= $(FLOW_ROOT)/eco/metal/trial_top.tcl
METAL_THREADS ?= $(FLOW_THREADS)
METAL_TCL := $(FLOW_ROOT)/eco/scripts/metal_eco.tcl $(FLOW_ROOT)/eco/scripts/eco_procs.tcl

METAL_ENGINE_WORK := $(METAL_BUILD)/det_engine
METAL_ENGINE_RESULTS := $(METAL_ENGINE_WORK)/results/asap7/det_engine/base
METAL_TOP_WORK := $(METAL_BUILD)/trellis_det
METAL_TOP_RESULTS := $(METAL_TOP_WORK)/results/asap7/trellis_det/base

# The flow on the installed kit, in a build folder of its own
# The top keeps the flow's engine views and stream, so that its change stands alone.
METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(METAL_THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE_CELLS)" $(LAYOUT_FLOW_ARGS)
METAL_ENGINE_FLOW = $(METAL_ORFS) DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(METAL_ENGINE_WORK)
METAL_TOP_FLOW = $(METAL_ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(METAL_TOP_WORK)
METAL_KEYS := $(METAL_BUILD)/keys
metal_engine_key = $(call content_key,$(METAL_KEYS)/det_engine_$(1).key,$(ENGINE_KEY_FILES) $(2),$(METAL_ENGINE_FLOW) $(3))
metal_top_key = $(call content_key,$(METAL_KEYS)/trellis_det_$(1).key,$(TOP_KEY_FILES) $(2),$(METAL_TOP_FLOW) $(3))

.PHONY: metal-eco metal-eco-engine metal-eco-top metal-eco-signoff

metal-eco: metal-eco-engine metal-eco-top

metal-eco-engine: $(METAL_ENGINE_RESULTS)/6_final.gds

metal-eco-top: $(METAL_TOP_RESULTS)/6_final.gds

# Change one level on the metal layers, then finish and stream it as the flow does
# $(1) flow command, $(2) results folder, $(3) start database, $(4) change list
define metal_eco
	rm -rf $(2) && mkdir -p $(2)
	cp $(3) $(2)/5_metal_start.odb
	cp $(basename $(3)).sdc $(2)/5_metal_start.sdc
	$(1) run RUN_SCRIPT=$(FLOW_ROOT)/eco/scripts/metal_eco.tcl RUN_LOG_NAME_STEM=5_metal METAL_ECO_CHANGES=$(4)
endef

$(METAL_ENGINE_RESULTS)/5_route.odb: $(METAL_START_ENGINE) $(call metal_engine_key,5_route,$(METAL_TCL) $(METAL_CHANGES_ENGINE))
	$(call metal_eco,$(METAL_ENGINE_FLOW),$(METAL_ENGINE_RESULTS),$(METAL_START_ENGINE),$(METAL_CHANGES_ENGINE))

$(METAL_ENGINE_RESULTS)/6_final.gds: $(METAL_ENGINE_RESULTS)/5_route.odb $(call metal_engine_key,6_final)
	$(METAL_ENGINE_FLOW) do-finish
	$(METAL_ENGINE_FLOW) do-gds
	$(PYTHON) $(FLOW_ROOT)/eco/metal_layers.py --start $(basename $(METAL_START_ENGINE)).def \
	  --final $(METAL_ENGINE_RESULTS)/6_final.def > $(METAL_ENGINE_WORK)/layers.txt
	cat $(METAL_ENGINE_WORK)/layers.txt

$(METAL_TOP_RESULTS)/5_route.odb: $(METAL_START_TOP) $(call metal_top_key,5_route,$(METAL_TCL) $(METAL_CHANGES_TOP))
	$(call metal_eco,$(METAL_TOP_FLOW),$(METAL_TOP_RESULTS),$(METAL_START_TOP),$(METAL_CHANGES_TOP))

$(METAL_TOP_RESULTS)/6_final.gds: $(METAL_TOP_RESULTS)/5_route.odb $(ENGINE_RESULTS)/6_final.gds \
  $(call metal_top_key,6_final)
	$(METAL_TOP_FLOW) do-finish
	$(METAL_TOP_FLOW) do-gds
	$(PYTHON) $(FLOW_ROOT)/eco/metal_layers.py --start $(basename $(METAL_START_TOP)).def \
	  --final $(METAL_TOP_RESULTS)/6_final.def > $(METAL_TOP_WORK)/layers.txt
	cat $(METAL_TOP_WORK)/layers.txt

# Sign-off of each changed level against its routed start
# The frozen table keeps the base layers, pins and outline, and the run takes timing, equivalence, routing, DRC
# and LVS with it.
METAL_SIGNOFF_CHECKS := frozen,equiv,routing,drc,lvs,timing

metal-eco-signoff: metal-eco
	$(SIGNOFF) run signoff/det_engine_metal.toml -D results=$(METAL_ENGINE_RESULTS) --only $(METAL_SIGNOFF_CHECKS) \
	  -j $(SIGNOFF_JOBS) --out $(METAL_BUILD)/signoff/det_engine_metal
	$(SIGNOFF) run signoff/trellis_det_metal.toml -D results=$(METAL_TOP_RESULTS) --only $(METAL_SIGNOFF_CHECKS) \
	  -j $(SIGNOFF_JOBS) --out $(METAL_BUILD)/signoff/trellis_det_metal
