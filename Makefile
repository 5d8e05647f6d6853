# Trellis detector

include flow/flow.mk
include flow/views.mk
include eco/kit_update/kit_update.mk
include scripts/checks.mk
include eco/eco.mk
include eco/eco_checks.mk
include flow/handoff.mk
include eco/metal_eco.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
MUTANT_CORES ?= 12
CHECK_BUILD := build/check
PYTHON ?= python3

.PHONY: all model model-check test test-function test-mutants test-floorplan-check test-content-keys test-eco-cases test-flow \
  test-hold-count test-dont-use test-spares \
  test-early \
  signoff help

all: test

help:
	@echo "make model        regenerate the test vectors and check the reference model"
	@echo "make test         what CI runs: function checks, engine flow to global placement, equivalence, early checks"
	@echo "make place-engine, make place-top   the layout through placement"
	@echo "make views        hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make signoff      every level to GDS, the sign-off command on each, then the project's own checks"
	@echo "                  (SIGNOFF_FLAGS=--release gives each level's run the release bars)"

# Reference model and vectors
model:
	$(PYTHON) model/gen_vectors.py --out tests/cases
	$(PYTHON) model/gen_boundary_case.py --out tests/cases/engine_probes
	$(PYTHON) model/check_model.py

model-check:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/gen_boundary_case.py --out tests/cases/engine_probes --check

# Function checks of both levels
test-function:
	@mkdir -p $(CHECK_BUILD)
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/det_engine.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(CHECK_BUILD)/det_engine
	$(SIGNOFF) run signoff/trellis_det.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(CHECK_BUILD)/trellis_det

# Mutants of both levels
test-mutants:
	@mkdir -p $(CHECK_BUILD)
	$(SIGNOFF) run signoff/det_engine.toml --only mutants -j $(MUTANT_CORES) --out $(CHECK_BUILD)/det_engine.mutants
	$(SIGNOFF) run signoff/trellis_det.toml --only mutants -j $(MUTANT_CORES) --out $(CHECK_BUILD)/trellis_det.mutants

# Floorplan check against its own bad input
test-floorplan-check:
	$(PYTHON) tests/check_floorplan_cases.py

# Make rules on stub results, against rules with a key left out
test-content-keys:
	$(PYTHON) tests/check_content_keys.py

test-hold-count:
	$(PYTHON) tests/cases/hold_count/run_cases.py

test-dont-use:
	$(PYTHON) tests/cases/dont_use/run_cases.py --dont-use $(DONT_USE_PATTERNS)

test-spares:
	$(PYTHON) tests/cases/spares/run_cases.py

# Engine through global placement, equivalence and floorplan check
test-flow: flow-ci equiv-engine
	$(PYTHON) scripts/check_floorplan.py --level det_engine --unstitched --def $(ENGINE_WORK)/reports/3_3_place_gp/det_engine.def

# Constraints of both levels before routing
test-early: $(ENGINE_RESULTS)/3_3_place_gp.odb $(TOP_NETLIST)
	$(SIGNOFF) run signoff/det_engine.toml --early $(ENGINE_WORK)/reports/3_3_place_gp/det_engine.def -j $(SIGNOFF_CORES) \
	  --out $(CHECK_BUILD)/det_engine.early
	$(SIGNOFF) run signoff/trellis_det.toml --early $(TOP_NETLIST) -j $(SIGNOFF_CORES) --out $(CHECK_BUILD)/trellis_det.early

# Cases of the ECO's table, change count, pin order file and sign-off summary
test-eco-cases: kit-update-replacements-test eco-count-test test-pin-order
	$(PYTHON) scripts/signoff_summary.py --summary tests/cases/signoff_summary/good/steps \
	  --reports tests/cases/signoff_summary/good/reports --levels det_engine
	@mkdir -p $(CHECK_BUILD)
	! $(PYTHON) scripts/signoff_summary.py --summary tests/cases/signoff_summary/bad/steps \
	  --reports tests/cases/signoff_summary/bad/reports --levels det_engine trellis_det > $(CHECK_BUILD)/summary_bad.log
	grep -q "updated-count   FAIL" $(CHECK_BUILD)/summary_bad.log
	@echo "summary cases: 2 passed, 0 failed"

test: model-check test-function test-mutants test-floorplan-check test-content-keys kit-update-test test-eco-cases \
  test-hold-count test-dont-use test-spares test-flow test-early

# Whole sign-off of both deliveries
# Each step leaves its verdict in build/summary, and a failed step does not stop the others, so the last lines
# always give every verdict. The ECO configurations' runs read the original levels' layouts as their start.
# SIGNOFF_FLAGS=--release makes each level's run a release run.
SUMMARY_DIR := build/summary
ECO_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_FLAGS ?=

define summary_step
	@mkdir -p $(SUMMARY_DIR)
	@echo "signoff: step $(1)"
	@if $(2); then echo "$(1) pass" > $(SUMMARY_DIR)/$(1).txt; else echo "$(1) FAIL" > $(SUMMARY_DIR)/$(1).txt; fi
endef

.PHONY: signoff signoff-original signoff-updated signoff-summary

signoff:
	rm -rf $(SUMMARY_DIR)
	$(MAKE) --no-print-directory signoff-original
	$(MAKE) --no-print-directory signoff-updated
	$(MAKE) --no-print-directory signoff-summary

signoff-original:
	$(call summary_step,original-build,$(MAKE) --no-print-directory route-engine abstract-engine route-top clock-branches views handoff-original)
	$(call summary_step,original-det_engine,$(SIGNOFF) run signoff/det_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call summary_step,original-trellis_det,$(SIGNOFF) run signoff/trellis_det.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call summary_step,original-own-checks,$(MAKE) --no-print-directory -k own-checks)

signoff-updated:
	$(call summary_step,updated-build,$(MAKE) --no-print-directory eco eco-report handoff-updated)
	$(call summary_step,updated-count,$(MAKE) --no-print-directory -k eco-count)
	$(call summary_step,updated-det_engine,$(SIGNOFF) run signoff/det_engine_eco.toml -j $(ECO_SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call summary_step,updated-trellis_det,$(SIGNOFF) run signoff/trellis_det_eco.toml -j $(ECO_SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	$(call summary_step,updated-own-checks,$(MAKE) --no-print-directory -k eco-own-checks)

signoff-summary:
	$(PYTHON) scripts/signoff_summary.py --summary $(SUMMARY_DIR) --reports build/signoff \
	  --levels det_engine trellis_det det_engine_eco trellis_det_eco
