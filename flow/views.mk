# Hand-off views of both levels

VIEW_CORNERS := slow typ fast
ENGINE_SHIFT_SDC := $(FLOW_ROOT)/flow/constraints/det_engine_shift.sdc
TOP_SHIFT_SDC := $(FLOW_ROOT)/flow/constraints/trellis_det_shift.sdc
TOP_VIEW_SDC := $(FLOW_ROOT)/flow/constraints/trellis_det_views.sdc
ENGINE_VIEWS := $(FLOW_BUILD)/views/det_engine
TOP_VIEWS := $(FLOW_BUILD)/views/trellis_det

.PHONY: views views-engine views-top

views: views-engine views-top

# Write one level's views
# $(1) flow command, $(2) results folder, $(3) level, $(4) view folder, $(5) timing view constraints,
# $(6) functional constraints, $(7) shift constraints, $(8) LEF
# The kit has one extraction rule set, so the SPEF of each corner is the same extraction under the corner's name.
define write_views
	@echo "views: $(3) into $(4)"
	rm -rf $(4) && mkdir -p $(4)
	cp $(2)/6_final.gds $(4)/$(3).gds
	cp $(8) $(4)/$(3).lef
	cp $(2)/6_final.v $(4)/$(3).v
	$(foreach corner,$(VIEW_CORNERS),cp $(2)/6_final.spef $(4)/$(3)_$(corner).spef &&) true
	$(foreach corner,$(VIEW_CORNERS),$(1) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	  CORNERS=$(corner) VIEW_KIND=timing VIEW_SDC=$(5) VIEW_DIR=$(4) &&) true
	$(1) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_func CORNERS=slow \
	  VIEW_KIND=constraints VIEW_MODE=func VIEW_SDC=$(6) VIEW_DIR=$(4)
	$(1) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_shift CORNERS=slow \
	  VIEW_KIND=constraints VIEW_MODE=shift VIEW_SDC=$(7) VIEW_DIR=$(4)
	@ls $(4)
endef

# The shift constraints are written last, so they stand for the whole set.
views-engine: $(ENGINE_VIEWS)/det_engine_shift.sdc

$(ENGINE_VIEWS)/det_engine_shift.sdc: $(ENGINE_RESULTS)/6_final.gds $(ENGINE_ABSTRACT)/det_engine.lef \
  $(call engine_key,views,$(FLOW_SCRIPTS)/write_views.tcl $(ENGINE_VIEW_SDC) $(ENGINE_SHIFT_SDC),\
  $(VIEW_CORNERS) $(value write_views))
	$(call write_views,$(ENGINE_FLOW),$(ENGINE_RESULTS),det_engine,$(ENGINE_VIEWS),$(ENGINE_VIEW_SDC),$(ENGINE_SDC),$(ENGINE_SHIFT_SDC),$(ENGINE_ABSTRACT)/det_engine.lef)

# The top's abstract is written from its routed database, as the engine's is.
$(TOP_WORK)/abstract/trellis_det.lef: $(TOP_RESULTS)/6_final.def \
  $(call top_key,abstract,$(FLOW_SCRIPTS)/write_abstract.tcl $(TOP_VIEW_SDC))
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow \
	  ABSTRACT_SOURCE=6_final ABSTRACT_DIR=$(TOP_WORK)/abstract ABSTRACT_LEF_CORNER=slow VIEW_SDC=$(TOP_VIEW_SDC)

views-top: $(TOP_VIEWS)/trellis_det_shift.sdc

$(TOP_VIEWS)/trellis_det_shift.sdc: $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/abstract/trellis_det.lef \
  $(call top_key,views,$(FLOW_SCRIPTS)/write_views.tcl $(TOP_VIEW_SDC) $(TOP_SHIFT_SDC),$(VIEW_CORNERS) $(value write_views))
	$(call write_views,$(TOP_FLOW),$(TOP_RESULTS),trellis_det,$(TOP_VIEWS),$(TOP_VIEW_SDC),$(TOP_SDC),$(TOP_SHIFT_SDC),$(TOP_WORK)/abstract/trellis_det.lef)

# Whole sign-off of each level, engine first
# The top's check of its levels reads the engine's whole run under build/signoff, so the top waits for it.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: signoff-engine signoff-top

signoff-engine: $(ENGINE_RESULTS)/6_final.gds $(ENGINE_ABSTRACT)/det_engine.lef
	$(SIGNOFF) run signoff/det_engine.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-engine $(TOP_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/trellis_det.toml -j $(SIGNOFF_JOBS)
