# Tool commands of the flow

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
# Timing repair on the routed database, a command of the layout tool's own
ROUTED_REPAIR_TCL := $(TOOLS_DIR)/routed_repair.tcl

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
# The proof runs in two jobs: the RTL against the synthesized netlist, guided by the stages of synthesis,
# then that netlist against the placed one, register by register. The checker refuses paths through links
# and inputs in its own folder, so each job runs in the real build folder with its inputs one folder below.
EQUIV_ENGINE_DIR = $(ENGINE_WORK)/equiv
EQUIV_ENGINE_NETLIST ?= $(ENGINE_WORK)/reports/3_3_place_gp/det_engine.v
EQUIV_LIBS = $(call cell_libs,SS) $(SRAM_LIBS)

.PHONY: equiv-engine
equiv-engine: $(EQUIV_ENGINE_DIR)/proved.txt

# RTL against synthesis
# The engine is used only after a reset, which its synchronous rst_n takes through the port register and the
# clock gate, so the job resets it for four clocks. Values that the RTL leaves open (reads past the end of a
# word) may take any value when the reference's findings name them. scan_en is held low, so the scan flops
# load their data and the clock gate's test enable is off.
define equiv_rtl_job
	@( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(call equiv_list,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  if grep -qE "^(x|undriven|full_case|parallel_case) " $(2)/in/ref.findings; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'rtl.json'" ) > $(2)/rtl.yaml
endef

# Synthesis against placement, register by register
# The chains are stitched after placement, so scan_out is tied low in the synthesized netlist and driven by the
# chain ends in the placed one. Both copies turn scan_out into an internal net, and scan_en is held low. The
# stitched chains also give control registers a reader through the next flop's scan input, which the held
# scan_en leaves dead, so the control rule is off and the pass does not judge pulses.
define equiv_layout_job
	@( echo "input_paths:"; \
	  echo "  - ['in/synth_functional.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed_functional.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(call equiv_list,$(EQUIV_LIBS))]"; \
	  echo "registers: paired"; \
	  echo "control_rule: off"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'layout.json'" ) > $(2)/layout.yaml
endef

# Run one job; only exit status 0 is a proof
define equiv_run
	@echo "equivalence: job $(2)"
	@cd $$(realpath $(1)) && $(EQUIV_EXE) --config $(2).yaml > $(2).log 2>&1; status=$$?; \
	  grep -E "Verdict|diagnosis" $(2).log | cut -c1-400; \
	  if [ $$status -ne 0 ]; then echo "equivalence: job $(2) FAILED (exit $$status)"; exit 1; fi
endef

comma := ,
empty :=
space := $(empty) $(empty)
equiv_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# Both jobs on the engine
# The line that ends the proof is written last, so a failed job is run again at the next call.
$(EQUIV_ENGINE_DIR)/proved.txt: $(EQUIV_ENGINE_NETLIST) $(ENGINE_NETLIST) \
  $(call content_key,$(FLOW_KEYS)/det_engine_equiv.key,$(RTL_COMMON) $(RTL_ENGINE) $(FLOW_ROOT)/scripts/drop_ports.py \
  $(KIT_KEY_FILES),$(SYNTH_EXE) $(EQUIV_EXE) $(FLOW_THREADS) $(EQUIV_LIBS) $(value equiv_rtl_job) \
  $(value equiv_layout_job) $(value equiv_run))
	@echo "equivalence: det_engine, RTL to synthesis to placement"
	rm -rf $(EQUIV_ENGINE_DIR) && mkdir -p $(EQUIV_ENGINE_DIR)/in
	cp $(ENGINE_NETLIST) $(EQUIV_ENGINE_DIR)/in/synth.v
	cp $(EQUIV_ENGINE_NETLIST) $(EQUIV_ENGINE_DIR)/in/placed.v
	python3 $(FLOW_ROOT)/scripts/drop_ports.py $(ENGINE_NETLIST) --module det_engine --port scan_out \
	  --out $(EQUIV_ENGINE_DIR)/in/synth_functional.v
	python3 $(FLOW_ROOT)/scripts/drop_ports.py $(EQUIV_ENGINE_NETLIST) --module det_engine --port scan_out \
	  --out $(EQUIV_ENGINE_DIR)/in/placed_functional.v
	cp -r $(ENGINE_WORK)/synth/stages $(EQUIV_ENGINE_DIR)/in/stages
	@$(SYNTH_EXE) ref --top det_engine $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  -o $(EQUIV_ENGINE_DIR)/in/ref.v --findings $(EQUIV_ENGINE_DIR)/in/ref.findings \
	  --ignore-assertions $(RTL_COMMON) $(RTL_ENGINE) > $(EQUIV_ENGINE_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_ENGINE_DIR)/ref.log; exit 1; }
	$(call equiv_rtl_job,det_engine,$(EQUIV_ENGINE_DIR))
	$(call equiv_layout_job,det_engine,$(EQUIV_ENGINE_DIR))
	$(call equiv_run,$(EQUIV_ENGINE_DIR),rtl)
	$(call equiv_run,$(EQUIV_ENGINE_DIR),layout)
	@echo "equivalence: det_engine placed netlist proved equal to the RTL" | tee $@
