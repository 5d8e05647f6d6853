# Kit update trial

TRIAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(TRIAL_ROOT)/flow/common.mk
include $(TRIAL_ROOT)/tools/tools.mk
include $(TRIAL_ROOT)/tools/check_tools.mk

PYTHON ?= python3
CHECK_THREADS ?= 1
TRIAL_BUILD ?= $(TRIAL_ROOT)/build/kit_trial
TRIAL_THREADS ?= 3
TRIAL_SCRIPT := $(TRIAL_ROOT)/eco/kit_update/trial.tcl
TRIAL_START := $(TRIAL_BUILD)/start
TRIAL_KIT_DIR := $(TRIAL_BUILD)/kit_update
TRIAL_KIT := $(TRIAL_KIT_DIR)/asap7
TRIAL_BANNED := $(TRIAL_KIT_DIR)/banned_cells.txt

# Start databases, copied once from the flow's build
TRIAL_SOURCE_ENGINE ?= $(ENGINE_RESULTS)
TRIAL_SOURCE_TOP ?= $(TOP_RESULTS)
TRIAL_FINAL := 6_final.def 6_final.v 6_final.spef 6_final.sdc

.PHONY: trial-kit trial-start trial-count trial-wires trial-flat trial-engine trial-engine-timing trial-flat-rebuilt \
  trial-top trial-top-timing trial-flat-both trial-equiv trial

trial-kit: $(TRIAL_KIT_DIR)/kit_update_report.txt

$(TRIAL_KIT_DIR)/kit_update_report.txt:
	$(MAKE) --no-print-directory -f $(TRIAL_ROOT)/eco/kit_update/kit_update.mk kit-update \
	  KIT_UPDATE_DIR=$(TRIAL_KIT_DIR) KIT_UPDATE_THREADS=$(TRIAL_THREADS)
	$(MAKE) --no-print-directory -f $(TRIAL_ROOT)/eco/kit_update/kit_update.mk kit-update-check \
	  KIT_UPDATE_DIR=$(TRIAL_KIT_DIR) KIT_UPDATE_THREADS=$(TRIAL_THREADS)

# Copy the routed levels and the engine's views
trial-start:
	@test -d $(TRIAL_START)/det_engine || { mkdir -p $(TRIAL_START)/det_engine && \
	  cp -p $(addprefix $(TRIAL_SOURCE_ENGINE)/,$(TRIAL_FINAL)) $(TRIAL_START)/det_engine && \
	  cp -rp $(ENGINE_ABSTRACT) $(TRIAL_START)/det_engine/abstract; }
	@test -d $(TRIAL_START)/trellis_det || { mkdir -p $(TRIAL_START)/trellis_det && \
	  cp -p $(addprefix $(TRIAL_SOURCE_TOP)/,$(TRIAL_FINAL)) $(TRIAL_START)/trellis_det; }
	@echo "trial: start databases in $(TRIAL_START)"

# Count banned instances of each level
trial-count: trial-kit
	mkdir -p $(TRIAL_BUILD)/count
	$(foreach level,det_engine trellis_det,$(PYTHON) $(TRIAL_ROOT)/eco/kit_update/count_banned.py \
	  $(TRIAL_START)/$(level)/6_final.v --banned $(TRIAL_BANNED) --top $(level) \
	  | tee $(TRIAL_BUILD)/count/$(level).txt | grep "^count:" &&) true

# Views of each level, from the copy
# The copy differs from the kit only in dont_use marks and wire capacitance, so its Liberty times the same.
trial_cell_libs = $(subst $(KIT_DIR)/,$(TRIAL_KIT)/,$(call cell_libs,$(1)))
TRIAL_ENGINE_VIEWS = $(call trial_cell_libs,$(1)) $(subst $(KIT_DIR)/,$(TRIAL_KIT)/,$(SRAM_LIBS))
TRIAL_TOP_VIEWS = $(call trial_cell_libs,$(1)) $(TRIAL_START)/det_engine/abstract/det_engine_$(2).lib
TRIAL_TECH_LEF := $(TRIAL_KIT)/lef/asap7_tech_1x_201209.lef
TRIAL_CELL_LEFS := $(subst $(KIT_DIR)/,$(TRIAL_KIT)/,$(CELL_LEFS))
TRIAL_ENGINE_LEFS := $(TRIAL_TECH_LEF) $(TRIAL_CELL_LEFS) $(subst $(KIT_DIR)/,$(TRIAL_KIT)/,$(SRAM_LEFS))
TRIAL_TOP_LEFS := $(TRIAL_TECH_LEF) $(TRIAL_CELL_LEFS) $(TRIAL_START)/det_engine/abstract/det_engine.lef
TRIAL_RULES_kit := $(KIT_DIR)/rcx_patterns.rules
TRIAL_RULES_update := $(TRIAL_KIT)/rcx_patterns.rules

# Time one level with one set of rules at one corner
# $(1) folder, $(2) level, $(3) rules (kit or update), $(4) corner, $(5) LEFs, $(6) DEF, $(7) views, $(8) SDC
define trial_session
	@mkdir -p $(1)
	@echo "trial: $(2) with the $(3) rules at $(4)"
	@TRIAL_LEVEL=$(2) TRIAL_CORNER=$(4) TRIAL_LEFS="$(5)" TRIAL_DEF=$(strip $(6)) TRIAL_LIBS="$(7)" \
	  TRIAL_SDC=$(strip $(8)) TRIAL_RULES=$(if $(filter SS,$(4)),$(TRIAL_RULES_$(3))) TRIAL_SPEF=$(1)/$(2)_$(3).spef \
	  TRIAL_FIGURES=$(1)/$(2)_$(3)_$(4).txt TRIAL_REPORTS=$(1)/$(2)_$(3)_$(4) \
	  $(LAYOUT_EXE) -threads 1 -exit -no_splash $(TRIAL_SCRIPT) > $(1)/$(2)_$(3)_$(4).log 2>&1 \
	  || { tail -20 $(1)/$(2)_$(3)_$(4).log; exit 1; }
	@grep -q "^end$$" $(1)/$(2)_$(3)_$(4).txt || { echo "trial: $(1)/$(2)_$(3)_$(4).txt is cut short"; exit 1; }
	@grep -v "^end$$" $(1)/$(2)_$(3)_$(4).txt
endef

# Extract each level with the kit's and the updated rules, at SS and then FF
# The FF session reads the SS session's parasitics, because the rules hold a single corner.
TRIAL_WIRES := $(TRIAL_BUILD)/wires
trial-wires: trial-kit trial-start
	$(foreach rules,kit update,$(foreach corner,SS FF,$(call trial_session,$(TRIAL_WIRES),det_engine,$(rules),$(corner),\
	  $(TRIAL_ENGINE_LEFS),$(TRIAL_START)/det_engine/6_final.def,$(call TRIAL_ENGINE_VIEWS,$(corner)),$(ENGINE_SDC))$(newline)))
	$(foreach rules,kit update,$(foreach corner,SS FF,$(call trial_session,$(TRIAL_WIRES),trellis_det,$(rules),$(corner),\
	  $(TRIAL_TOP_LEFS),$(TRIAL_START)/trellis_det/6_final.def,\
	  $(call TRIAL_TOP_VIEWS,$(corner),$(if $(filter SS,$(corner)),slow,fast)),$(TOP_SDC))$(newline)))

# Time the top flat with every engine copy
# $(1) folder, $(2) top parasitics, $(3) engine netlist, $(4) engine parasitics, $(5) top netlist if not the start's
define trial_flat
	$(PYTHON) $(TRIAL_ROOT)/scripts/flat_timing.py --top trellis_det \
	  --top-netlist $(if $(strip $(5)),$(strip $(5)),$(TRIAL_START)/trellis_det/6_final.v) \
	  --block det_engine=$(strip $(3)) --corner SS --corner FF \
	  --liberty "SS=$(call TRIAL_ENGINE_VIEWS,SS)" --liberty "FF=$(call TRIAL_ENGINE_VIEWS,FF)" --sdc $(TOP_SDC) \
	  --top-spef SS=$(strip $(2)) --top-spef FF=$(strip $(2)) --block-spef SS=$(strip $(4)) --block-spef FF=$(strip $(4)) \
	  --timer "$(FLAT_TIMER)" --threads $(CHECK_THREADS) --work $(1) > $(1).txt 2>&1; \
	  status=$$?; grep -E "^(flat|FAIL|PASS)" $(1).txt; test $$status -le 1 && ! grep -q "^FAIL run:" $(1).txt
endef

# Both levels with the kit's and with the updated rules
# The check fails on a negative slack, which is a figure here, so only a run that can't judge stops the target.
trial-flat:
	$(foreach rules,kit update,$(call trial_flat,$(TRIAL_BUILD)/flat_$(rules),$(TRIAL_WIRES)/trellis_det_$(rules).spef,\
	  $(TRIAL_START)/det_engine/6_final.v,$(TRIAL_WIRES)/det_engine_$(rules).spef)$(newline))

# Top with the updated rules around the rebuilt engine
trial-flat-rebuilt:
	$(call trial_flat,$(TRIAL_BUILD)/flat_rebuilt,$(TRIAL_WIRES)/trellis_det_update.spef,\
	  $(TRIAL_ENGINE_RESULTS)/6_final.v,$(TRIAL_BUILD)/rebuilt/det_engine_update.spef)

# Both levels from synthesis through routing on the updated platform
# Synthesis reads the copy's dont_use marks. The banned cells are named on its command line as well, so they stay
# barred for a tool that ignores the mark. The layout steps take them from the copy's config.mk.
# TRIAL_FLOW_ROOT can name a clean export of a commit (git archive), so that edits in the work tree stay out.
TRIAL_FLOW_ROOT ?= $(TRIAL_ROOT)
TRIAL_FLOW := $(TRIAL_BUILD)/flow
TRIAL_ENGINE_RESULTS := $(TRIAL_FLOW)/det_engine/results/asap7/det_engine/base
TRIAL_TOP_RESULTS := $(TRIAL_FLOW)/trellis_det/results/asap7/trellis_det/base
TRIAL_FLOW_MAKE = $(MAKE) --no-print-directory -f $(TRIAL_FLOW_ROOT)/flow/flow.mk FLOW_BUILD=$(TRIAL_FLOW) \
  KIT_DIR=$(TRIAL_KIT) PLATFORM_DIR=$(TRIAL_KIT) FLOW_THREADS=$(TRIAL_THREADS) \
  SYNTH_DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS) $$(awk '!/^\#/ {print $$1}' $(TRIAL_BANNED) | tr '\n' ' ')"

trial-engine: trial-kit
	$(TRIAL_FLOW_MAKE) report-engine
	mkdir -p $(TRIAL_BUILD)/count
	$(PYTHON) $(TRIAL_ROOT)/eco/kit_update/count_banned.py $(TRIAL_ENGINE_RESULTS)/6_final.v --banned $(TRIAL_BANNED) \
	  --top det_engine | tee $(TRIAL_BUILD)/count/det_engine_rebuilt.txt | grep "^count:"

# The top is synthesized and placed against the rebuilt engine's own views.
trial-top: trial-kit
	$(TRIAL_FLOW_MAKE) abstract-engine
	$(TRIAL_FLOW_MAKE) report-top
	$(PYTHON) $(TRIAL_ROOT)/eco/kit_update/count_banned.py $(TRIAL_TOP_RESULTS)/6_final.v --banned $(TRIAL_BANNED) \
	  --top trellis_det | tee $(TRIAL_BUILD)/count/trellis_det_rebuilt.txt | grep "^count:"

# Prove the rebuilt engine equal to its RTL, through synthesis to global placement
trial-equiv: trial-kit
	$(TRIAL_FLOW_MAKE) $(TRIAL_FLOW)/det_engine/reports/3_3_place_gp/summary.txt equiv-engine

# Time the rebuilt levels as the start databases were timed
trial-engine-timing: trial-kit
	$(foreach corner,SS FF,$(call trial_session,$(TRIAL_BUILD)/rebuilt,det_engine,update,$(corner),$(TRIAL_ENGINE_LEFS),\
	  $(TRIAL_ENGINE_RESULTS)/6_final.def,$(call TRIAL_ENGINE_VIEWS,$(corner)),$(ENGINE_SDC))$(newline))

TRIAL_REBUILT_TOP_LEFS := $(TRIAL_TECH_LEF) $(TRIAL_CELL_LEFS) $(TRIAL_FLOW)/det_engine/abstract/det_engine.lef
trial-top-timing: trial-kit
	$(foreach corner,SS FF,$(call trial_session,$(TRIAL_BUILD)/rebuilt,trellis_det,update,$(corner),\
	  $(TRIAL_REBUILT_TOP_LEFS),$(TRIAL_TOP_RESULTS)/6_final.def,$(call trial_cell_libs,$(corner)) \
	  $(TRIAL_FLOW)/det_engine/abstract/det_engine_$(if $(filter SS,$(corner)),slow,fast).lib,$(TOP_SDC))$(newline))

# Both rebuilt levels flat
trial-flat-both:
	$(call trial_flat,$(TRIAL_BUILD)/flat_both,$(TRIAL_BUILD)/rebuilt/trellis_det_update.spef,\
	  $(TRIAL_ENGINE_RESULTS)/6_final.v,$(TRIAL_BUILD)/rebuilt/det_engine_update.spef,$(TRIAL_TOP_RESULTS)/6_final.v)

trial: trial-count trial-wires trial-flat trial-engine trial-engine-timing trial-flat-rebuilt trial-top trial-top-timing \
  trial-flat-both trial-equiv

define newline


endef
