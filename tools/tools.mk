# Tool commands of the flow

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl

# Synthesis of one level
# $(1) top, $(2) sources, $(3) constraints, $(4) macro views, $(5) macro LEFs, $(6) output folder
define synthesize
	@echo "synthesis: $(1) into $(6)"
	rm -rf $(6) && mkdir -p $(6)
	@DESIGN_NAME=$(1) SYNTH_OUT=$(6) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_CELL_LIBS="$(call cell_libs,SS)" SYNTH_MACRO_LIBS="$(4)" \
	TECH_LEF=$(KIT_LEFS)/asap7_tech_1x_201209.lef SYNTH_LEFS="$(CELL_LEFS) $(5)" SET_RC_TCL=$(KIT_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" SYNTH_BLACKBOXES="" SYNTH_RTL="$(2)" \
	SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_SDC=$(3) \
	$(SYNTH_EXE) --run-record $(6)/run.json $(SYNTH_SCRIPT) > $(6)/synth.log 2>&1 \
	  || { tail -40 $(6)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(6)/synth.log || true
	@echo "synthesis: $(1) done, $$(awk '/^cells /{print $$2}' $(6)/results.txt) cells"
endef

# Constraints that match nothing
# The first layout step reads the constraints as written, so its log names every object that was not found.
define check_constraint_log
	@if grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $(1); then \
	  echo "constraints: objects above not found in $(1)"; exit 1; fi
	@echo "constraints: every object found"
endef

# Layout runs of the stock flow
LAYOUT_FLOW_ARGS = OPENROAD_EXE=$(LAYOUT_EXE)

# Equivalence of the placed engine with its RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with every input one folder below.
EQUIV_ENGINE_DIR = $(ENGINE_WORK)/equiv
EQUIV_ENGINE_NETLIST ?= $(ENGINE_WORK)/reports/3_3_place_gp/det_engine.v

.PHONY: equiv-engine
equiv-engine: $(EQUIV_ENGINE_NETLIST) $(ENGINE_NETLIST)
	@echo "equivalence: placed det_engine against its RTL"
	rm -rf $(EQUIV_ENGINE_DIR) && mkdir -p $(EQUIV_ENGINE_DIR)/in
	cp $(EQUIV_ENGINE_NETLIST) $(EQUIV_ENGINE_DIR)/in/placed.v
	$(SYNTH_EXE) ref --top det_engine $(foreach lib,$(call cell_libs,SS) $(SRAM_LIBS),--lib $(lib)) \
	  -o $(EQUIV_ENGINE_DIR)/in/ref.v --findings $(EQUIV_ENGINE_DIR)/in/ref.findings \
	  --ignore-assertions $(RTL_COMMON) $(RTL_ENGINE) > $(EQUIV_ENGINE_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_ENGINE_DIR)/ref.log; exit 1; }
	cp -r $(ENGINE_WORK)/synth/stages $(EQUIV_ENGINE_DIR)/in/stages
	$(call equiv_job,det_engine,$(EQUIV_ENGINE_DIR))
	cd $$(realpath $(EQUIV_ENGINE_DIR)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -15 equiv.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAILED (exit $$status)"; exit 1; fi
	@echo "equivalence: det_engine placed netlist proved equal to the RTL"

# Job file
# scan_en is held low because the scan flops take SI while it is high; the clock gate's test enable goes with it.
define equiv_job
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(call cell_libs,SS) $(SRAM_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'" ) > $(2)/job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)
