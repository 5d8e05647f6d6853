# ECO checks

ECO_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef KIT_DIR
include $(ECO_CHECKS_ROOT)/flow/common.mk
endif
ifndef KIT_UPDATE_BANNED
include $(ECO_CHECKS_ROOT)/eco/kit_update/kit_update.mk
endif
ifndef CHECKS_ROOT
include $(ECO_CHECKS_ROOT)/scripts/checks.mk
endif

PYTHON ?= python3
ECO_BUILD ?= $(ECO_CHECKS_ROOT)/build/eco
ECO_CHECKS_BUILD ?= $(ECO_BUILD)/checks
ECO_SIGNOFF_BUILD ?= $(ECO_CHECKS_ROOT)/build/signoff
ECO_CHECK_THREADS ?= 4
ECO_CHANGE_PERCENT ?= 4

# Start and final layouts of each level
ECO_COUNT_START_ENGINE ?= $(ENGINE_RESULTS)/6_final.def
ECO_COUNT_START_TOP ?= $(TOP_RESULTS)/6_final.def
ECO_FINAL_ENGINE := $(ECO_BUILD)/det_engine/results/asap7/det_engine/base
ECO_FINAL_TOP := $(ECO_BUILD)/trellis_det/results/asap7/trellis_det/base
ECO_FINAL_ENGINE_ABSTRACT := $(ECO_BUILD)/det_engine/abstract
ECO_FINAL_ENGINE_CHAINS := $(ECO_BUILD)/det_engine/chains.json
# The ECO swaps scan flops in place and keeps their names, so the top's start chain file holds.
ECO_FINAL_TOP_CHAINS ?= $(TOP_WORK)/chains.json

.PHONY: eco-count eco-count-engine eco-count-top eco-count-test eco-own-checks

# Change count of one level
# $(1) level, $(2) start DEF, $(3) final DEF
define eco_count
	@mkdir -p $(ECO_CHECKS_BUILD)/count
	$(PYTHON) $(ECO_CHECKS_ROOT)/eco/count_changes.py --level $(1) --start $(2) --final $(3) \
	  --banned $(KIT_UPDATE_BANNED) --limit-pct $(ECO_CHANGE_PERCENT) \
	  --dont-use $(foreach pattern,$(LAYOUT_DONT_USE_CELLS),'$(pattern)') \
	  --json $(ECO_CHECKS_BUILD)/count/$(1).json --list $(ECO_CHECKS_BUILD)/count/$(1)_changes.tsv
endef

eco-count: eco-count-engine eco-count-top

eco-count-engine:
	$(call eco_count,det_engine,$(ECO_COUNT_START_ENGINE),$(ECO_FINAL_ENGINE)/6_final.def)

eco-count-top:
	$(call eco_count,trellis_det,$(ECO_COUNT_START_TOP),$(ECO_FINAL_TOP)/6_final.def)

# Change count against its bad inputs
eco-count-test:
	$(PYTHON) $(ECO_CHECKS_ROOT)/tests/cases/eco_count/run_cases.py --work $(ECO_CHECKS_BUILD)/count_cases

# Project's own checks on the ECO levels
# The checks read the updated kit's Liberty, the ECO netlists, and the parasitics and reports of the ECO
# configurations' sign-off runs, which must have run first. The summed drop is called directly, because its
# make rule takes each report's level name as fixed and the ECO runs are named det_engine_eco and trellis_det_eco.
ECO_OWN_CHECKS = $(MAKE) --no-print-directory -f $(ECO_CHECKS_ROOT)/scripts/checks.mk \
  KIT_LIBS=$(KIT_UPDATE_PLATFORM)/lib/NLDM CHECKS_BUILD=$(ECO_CHECKS_BUILD)/own CHECK_THREADS=$(ECO_CHECK_THREADS) \
  CHECK_ENGINE_NETLIST=$(ECO_FINAL_ENGINE)/6_final.v CHECK_TOP_NETLIST=$(ECO_FINAL_TOP)/6_final.v \
  CHECK_TOP_DEF=$(ECO_FINAL_TOP)/6_final.def CHECK_ENGINE_DEF=$(ECO_FINAL_ENGINE)/6_final.def \
  CHECK_SPARES_START_ENGINE=$(ECO_COUNT_START_ENGINE) CHECK_SPARES_START_TOP=$(ECO_COUNT_START_TOP) \
  ENGINE_ABSTRACT=$(ECO_FINAL_ENGINE_ABSTRACT) \
  CHECK_ENGINE_CHAINS=$(ECO_FINAL_ENGINE_CHAINS) CHECK_TOP_CHAINS=$(ECO_FINAL_TOP_CHAINS) \
  CHECK_ENGINE_REPORT=$(ECO_SIGNOFF_BUILD)/det_engine_eco/report.json \
  CHECK_TOP_REPORT=$(ECO_SIGNOFF_BUILD)/trellis_det_eco/report.json \
  'CHECK_ENGINE_SPEF=$(ECO_SIGNOFF_BUILD)/det_engine_eco/parasitics/$$(1).spef' \
  'CHECK_TOP_SPEF=$(ECO_SIGNOFF_BUILD)/trellis_det_eco/parasitics/$$(1).spef'

eco-own-checks:
	$(ECO_OWN_CHECKS) check-scan-shift check-xcheck check-flat-timing check-flat-timing-shift check-clock-tree check-outline \
	  check-hold-buffers check-port-slew check-dont-use check-spares
	$(PYTHON) $(ECO_CHECKS_ROOT)/scripts/summed_ir.py \
	  --engine-report $(ECO_SIGNOFF_BUILD)/det_engine_eco/report.json --engine det_engine_eco \
	  --top-report $(ECO_SIGNOFF_BUILD)/trellis_det_eco/report.json --top trellis_det_eco \
	  --max-percent $(IR_DROP_PERCENT)
