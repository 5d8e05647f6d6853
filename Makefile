# Trellis detector

include flow/flow.mk
include flow/views.mk
include eco/kit_update/kit_update.mk
include scripts/checks.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
MUTANT_CORES ?= 12
CHECK_BUILD := build/check
PYTHON ?= python3

.PHONY: all model model-check test test-function test-mutants test-floorplan-check test-content-keys test-flow test-early \
  signoff help

all: test

help:
	@echo "make model        regenerate the test vectors and check the reference model"
	@echo "make test         what CI runs: function checks, engine flow to global placement, equivalence, early checks"
	@echo "make place-engine, make place-top   the layout through placement"
	@echo "make views        hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make signoff      every level to GDS, the sign-off command on each, then the project's own checks"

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

# Engine through global placement, equivalence and floorplan check
test-flow: flow-ci equiv-engine
	$(PYTHON) scripts/check_floorplan.py --level det_engine --unstitched --def $(ENGINE_WORK)/reports/3_3_place_gp/det_engine.def

# Constraints of both levels before routing
test-early: $(ENGINE_RESULTS)/3_3_place_gp.odb $(TOP_NETLIST)
	$(SIGNOFF) run signoff/det_engine.toml --early $(ENGINE_WORK)/reports/3_3_place_gp/det_engine.def -j $(SIGNOFF_CORES) \
	  --out $(CHECK_BUILD)/det_engine.early
	$(SIGNOFF) run signoff/trellis_det.toml --early $(TOP_NETLIST) -j $(SIGNOFF_CORES) --out $(CHECK_BUILD)/trellis_det.early

test: model-check test-function test-mutants test-floorplan-check test-content-keys kit-update-test test-flow test-early

# Whole sign-off of both levels and the project's own checks
signoff: signoff-top views
	$(MAKE) --no-print-directory own-checks
