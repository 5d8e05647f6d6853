# Own sign-off checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef KIT_DIR
include $(CHECKS_ROOT)/flow/common.mk
endif
ifndef LAYOUT_EXE
include $(CHECKS_ROOT)/tools/tools.mk
endif
include $(CHECKS_ROOT)/tools/check_tools.mk

PYTHON ?= python3
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECK_THREADS ?= 4
CHECK_SCRIPTS := $(CHECKS_ROOT)/scripts
CHECK_CASES := $(CHECKS_ROOT)/tests/cases

# Limits of the specification that sign-off does not judge
CLOCK_INSERTION_PS := 595
CLOCK_SKEW_PS := 100
SLVT_PERCENT := 25
IR_DROP_PERCENT := 3
CORE_RESET_CYCLES := 32
PORT_RESET_CYCLES := 4
# Hold slack at FF kept in flat timing, in both modes, from release 1.1 on
FLAT_HOLD_TARGET_PS := 5
# Hold buffers in each routed level, from release 1.2 on
HOLD_BUFFERS_ENGINE := 1000
HOLD_BUFFERS_TOP := 450
# Slew target of the engine's output ports, 90% of the 320 ps limit
PORT_SLEW_TARGET_PS := 290

# Routed levels and their sign-off runs
CHECK_ENGINE_NETLIST ?= $(ENGINE_RESULTS)/6_final.v
CHECK_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
CHECK_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
CHECK_ENGINE_DEF ?= $(ENGINE_RESULTS)/6_final.def
CHECK_ENGINE_CHAINS ?= $(ENGINE_WORK)/chains.json
CHECK_TOP_CHAINS ?= $(TOP_WORK)/chains.json
CHECK_TOP_SHIFT_SDC ?= $(CHECKS_ROOT)/flow/constraints/trellis_det_shift.sdc
SIGNOFF_BUILD ?= $(CHECKS_ROOT)/build/signoff
CHECK_ENGINE_REPORT ?= $(SIGNOFF_BUILD)/det_engine/report.json
CHECK_TOP_REPORT ?= $(SIGNOFF_BUILD)/trellis_det/report.json
CHECK_ENGINE_SPEF = $(SIGNOFF_BUILD)/det_engine/parasitics/$(1).spef
CHECK_TOP_SPEF = $(SIGNOFF_BUILD)/trellis_det/parasitics/$(1).spef
# Extra flags of the flat timing run, such as --ideal-clocks before the tree
FLAT_TIMING_FLAGS ?=

# Netlists that the bad cases are made from; placement always leaves them
CHECK_CASE_ENGINE_NETLIST ?= $(ENGINE_WORK)/reports/3_place/det_engine.v
CHECK_CASE_TOP_NETLIST ?= $(TOP_WORK)/reports/3_place/trellis_det.v

# Simulation inputs
CHECK_MODELS := --cells $(KIT_DIR)/verilog/stdcell \
  --model $(CHECKS_ROOT)/rtl/models/fakeram_256x128.sv --model $(CHECKS_ROOT)/rtl/models/fakeram7_64x256.sv
ENGINE_CONTROL := --output '*_valid' --output '*_first' --output 'sts_*' --output '*_strobe'
TOP_CONTROL := --output '*_ready' --output '*_valid' --output '*_first' --output reg_slverr

.PHONY: own-checks check-scan-shift check-scan-shift-engine check-scan-shift-top check-xcheck check-xcheck-engine \
  check-xcheck-top check-flat-timing check-flat-timing-shift check-clock-tree check-summed-ir check-outline \
  check-hold-buffers check-port-slew check-dont-use check-dont-use-engine check-dont-use-top check-spares \
  check-spares-engine check-spares-top test-own-checks

own-checks: check-scan-shift check-xcheck check-flat-timing check-flat-timing-shift check-clock-tree check-summed-ir \
  check-outline check-hold-buffers check-port-slew check-dont-use check-spares

# Scan shift through every chain
check-scan-shift: check-scan-shift-engine check-scan-shift-top

check-scan-shift-engine:
	$(PYTHON) $(CHECK_SCRIPTS)/scan_shift.py --netlist $(CHECK_ENGINE_NETLIST) --top det_engine --chains 4 --clock clk \
	  --chain-file $(CHECK_ENGINE_CHAINS) $(CHECK_MODELS) --work $(CHECKS_BUILD)/scan_shift/det_engine --simulator "$(GATE_SIM)"

check-scan-shift-top:
	$(PYTHON) $(CHECK_SCRIPTS)/scan_shift.py --netlist $(CHECK_TOP_NETLIST) --top trellis_det \
	  --block det_engine=$(CHECK_ENGINE_NETLIST) --chains 9 --block-chains 4 --clock clk --clock reg_clk \
	  --chain-file $(CHECK_TOP_CHAINS) $(CHECK_MODELS) --work $(CHECKS_BUILD)/scan_shift/trellis_det --simulator "$(GATE_SIM)"

# Control outputs known after reset
check-xcheck: check-xcheck-engine check-xcheck-top

check-xcheck-engine:
	$(PYTHON) $(CHECK_SCRIPTS)/xcheck.py --netlist $(CHECK_ENGINE_NETLIST) --top det_engine --clock clk=1.176 \
	  --reset rst_n=$(CORE_RESET_CYCLES):clk $(ENGINE_CONTROL) \
	  $(CHECK_MODELS) --work $(CHECKS_BUILD)/xcheck/det_engine --simulator "$(GATE_SIM)"

check-xcheck-top:
	$(PYTHON) $(CHECK_SCRIPTS)/xcheck.py --netlist $(CHECK_TOP_NETLIST) --top trellis_det --block det_engine=$(CHECK_ENGINE_NETLIST) \
	  --clock clk=1.176 --clock reg_clk=5.0 --reset rst_n=$(CORE_RESET_CYCLES):clk --reset reg_rst_n=$(PORT_RESET_CYCLES):reg_clk \
	  $(TOP_CONTROL) $(CHECK_MODELS) --work $(CHECKS_BUILD)/xcheck/trellis_det --simulator "$(GATE_SIM)"

# Flat timing at the slow and fast corners
# $(1) top netlist, $(2) engine netlist, $(3) extra flags, $(4) build folder, $(5) constraints (the functional mode's
# if empty)
define flat_timing
	$(PYTHON) $(CHECK_SCRIPTS)/flat_timing.py --top trellis_det --top-netlist $(1) --block det_engine=$(2) \
	  --corner SS --corner FF --liberty "SS=$(call cell_libs,SS) $(SRAM_LIBS)" --liberty "FF=$(call cell_libs,FF) $(SRAM_LIBS)" \
	  --sdc $(or $(5),$(TOP_SDC)) $(3) --timer "$(FLAT_TIMER)" --threads $(CHECK_THREADS) --work $(4)
endef
FLAT_TARGETS = --hold-target-ps $(FLAT_HOLD_TARGET_PS)
FLAT_PARASITICS = --top-spef SS=$(call CHECK_TOP_SPEF,SS) --top-spef FF=$(call CHECK_TOP_SPEF,FF) \
  --block-spef SS=$(call CHECK_ENGINE_SPEF,SS) --block-spef FF=$(call CHECK_ENGINE_SPEF,FF)

check-flat-timing:
	$(call flat_timing,$(CHECK_TOP_NETLIST),$(CHECK_ENGINE_NETLIST),$(FLAT_PARASITICS) $(FLAT_TARGETS) $(FLAT_TIMING_FLAGS),$(CHECKS_BUILD)/flat_timing)

# The same in the shift mode, where scan_en is 1 and the chains shift at 10 ns
check-flat-timing-shift:
	$(call flat_timing,$(CHECK_TOP_NETLIST),$(CHECK_ENGINE_NETLIST),$(FLAT_PARASITICS) $(FLAT_TARGETS) $(FLAT_TIMING_FLAGS),$(CHECKS_BUILD)/flat_timing_shift,$(CHECK_TOP_SHIFT_SDC))

# Clock tree and threshold flavours
# The arrivals come from the last flat timing session, so run check-flat-timing first.
check-clock-tree:
	$(PYTHON) $(CHECK_SCRIPTS)/clock_tree.py --figures $(CHECKS_BUILD)/flat_timing/figures_SS.txt --corner SS \
	  --clock clk --clock reg_clk --max-insertion-ps $(CLOCK_INSERTION_PS) --max-skew-ps $(CLOCK_SKEW_PS) \
	  --top trellis_det --top-netlist $(CHECK_TOP_NETLIST) --block det_engine=$(CHECK_ENGINE_NETLIST) \
	  --max-slvt-percent $(SLVT_PERCENT)

# Static IR drop of both levels together
check-summed-ir:
	$(PYTHON) $(CHECK_SCRIPTS)/summed_ir.py --engine-report $(CHECK_ENGINE_REPORT) --top-report $(CHECK_TOP_REPORT) \
	  --max-percent $(IR_DROP_PERCENT)

# Hold buffers of each routed level, by what they drive
check-hold-buffers:
	$(PYTHON) $(CHECK_SCRIPTS)/count_hold_buffers.py $(CHECK_ENGINE_DEF) --level det_engine --max $(HOLD_BUFFERS_ENGINE)
	$(PYTHON) $(CHECK_SCRIPTS)/count_hold_buffers.py $(CHECK_TOP_DEF) --level trellis_det --max $(HOLD_BUFFERS_TOP)

# Engine output slews at the slow corner, on the extracted wires and with the constraints' port load
# $(1) SPEF, $(2) extra flags, $(3) build folder
define port_slew
	$(PYTHON) $(CHECK_SCRIPTS)/port_slew.py --netlist $(CHECK_ENGINE_NETLIST) --top det_engine \
	  --liberty "$(call cell_libs,SS) $(SRAM_LIBS)" --spef $(1) --sdc $(ENGINE_SDC) --max-slew-ps $(PORT_SLEW_TARGET_PS) \
	  $(2) --timer "$(FLAT_TIMER)" --threads $(CHECK_THREADS) --work $(3)
endef

check-port-slew:
	$(call port_slew,$(call CHECK_ENGINE_SPEF,SS),,$(CHECKS_BUILD)/port_slew)

# Cells of the layout's don't-use list in each routed level
DONT_USE_PATTERNS = $(foreach pattern,$(LAYOUT_DONT_USE_CELLS),'$(pattern)')

check-dont-use: check-dont-use-engine check-dont-use-top

check-dont-use-engine:
	$(PYTHON) $(CHECK_SCRIPTS)/dont_use_cells.py --level det_engine --dont-use $(DONT_USE_PATTERNS) --def $(CHECK_ENGINE_DEF)

check-dont-use-top:
	$(PYTHON) $(CHECK_SCRIPTS)/dont_use_cells.py --level trellis_det --dont-use $(DONT_USE_PATTERNS) --def $(CHECK_TOP_DEF)

# Spare cells of each routed level
# With a start layout given, every spare must also stand as it did there.
SPARE_MIX := INVx2_ASAP7_75t_R=2 BUFx2_ASAP7_75t_R=1 NAND2x1_ASAP7_75t_R=1 NOR2x1_ASAP7_75t_R=1 AOI21x1_ASAP7_75t_R=1 \
  OAI21x1_ASAP7_75t_R=1 XOR2x1_ASAP7_75t_R=1 XNOR2x1_ASAP7_75t_R=1 SDFHx1_ASAP7_75t_R=1
SPARE_REACH_UM := 30
CHECK_SPARES_START_ENGINE ?=
CHECK_SPARES_START_TOP ?=

# $(1) level, $(2) DEF, $(3) extra flags
define check_spares
	$(PYTHON) $(CHECK_SCRIPTS)/check_spares.py --level $(1) --def $(2) --lef $(KIT_LEFS)/asap7_tech_1x_201209.lef \
	  $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef)) $(foreach mix,$(SPARE_MIX),--mix $(mix)) \
	  --tie TIELOx1_ASAP7_75t_R --reach-um $(SPARE_REACH_UM) --min-percent $(SPARE_MIN_PERCENT) \
	  --max-percent $(SPARE_MAX_PERCENT) $(3)
endef

check-spares: check-spares-engine check-spares-top

check-spares-engine:
	$(call check_spares,det_engine,$(CHECK_ENGINE_DEF),$(if $(CHECK_SPARES_START_ENGINE),--start $(CHECK_SPARES_START_ENGINE)))

check-spares-top:
	$(call check_spares,trellis_det,$(CHECK_TOP_DEF),--lef $(ENGINE_ABSTRACT)/det_engine.lef \
	  $(if $(CHECK_SPARES_START_TOP),--start $(CHECK_SPARES_START_TOP)))

# Top outline, channels, pin sides and layers of the routed top
check-outline:
	$(PYTHON) $(CHECK_SCRIPTS)/check_floorplan.py --level trellis_det --def $(CHECK_TOP_DEF) --lef $(ENGINE_ABSTRACT)/det_engine.lef

# Each check against its bad inputs
CASE_WORK := $(CHECKS_BUILD)/cases
EXPECT = $(PYTHON) $(CHECK_SCRIPTS)/expect_failures.py

test-own-checks:
	@mkdir -p $(CASE_WORK)
	@echo "cases: scan shift"
	$(PYTHON) $(CHECK_CASES)/scan_shift/stitch.py --netlist $(CHECK_CASE_ENGINE_NETLIST) --top det_engine --chains 4 \
	  $(CHECK_MODELS) --out $(CASE_WORK)/engine_stitched.v
	$(PYTHON) $(CHECK_CASES)/scan_shift/break_chain.py --netlist $(CASE_WORK)/engine_stitched.v --out $(CASE_WORK)/engine_broken.v
	$(EXPECT) --name scan_shift/stitched --expect $(CHECK_CASES)/scan_shift/stitched/expect -- \
	  $(PYTHON) $(CHECK_SCRIPTS)/scan_shift.py --netlist $(CASE_WORK)/engine_stitched.v --top det_engine --chains 4 --clock clk \
	  $(CHECK_MODELS) --work $(CASE_WORK)/scan_stitched --simulator "$(GATE_SIM)"
	$(EXPECT) --name scan_shift/broken_chain --expect $(CHECK_CASES)/scan_shift/broken_chain/expect -- \
	  $(PYTHON) $(CHECK_SCRIPTS)/scan_shift.py --netlist $(CASE_WORK)/engine_broken.v --top det_engine --chains 4 --clock clk \
	  $(CHECK_MODELS) --work $(CASE_WORK)/scan_broken --simulator "$(GATE_SIM)"
	@echo "cases: unknown control outputs"
	$(EXPECT) --name xcheck/clean --expect $(CHECK_CASES)/xcheck/clean/expect -- \
	  $(PYTHON) $(CHECK_SCRIPTS)/xcheck.py --netlist $(CHECK_CASE_ENGINE_NETLIST) --top det_engine --clock clk=1.176 \
	  --reset rst_n=$(CORE_RESET_CYCLES):clk $(ENGINE_CONTROL) $(CHECK_MODELS) --work $(CASE_WORK)/xcheck_clean --simulator "$(GATE_SIM)"
	$(PYTHON) $(CHECK_CASES)/xcheck/drop_reset.py --netlist $(CHECK_CASE_ENGINE_NETLIST) --top det_engine --port sts_busy \
	  $(CHECK_MODELS) --out $(CASE_WORK)/engine_no_reset.v
	$(EXPECT) --name xcheck/no_reset --expect $(CHECK_CASES)/xcheck/no_reset/expect -- \
	  $(PYTHON) $(CHECK_SCRIPTS)/xcheck.py --netlist $(CASE_WORK)/engine_no_reset.v --top det_engine --clock clk=1.176 \
	  --reset rst_n=$(CORE_RESET_CYCLES):clk $(ENGINE_CONTROL) $(CHECK_MODELS) --work $(CASE_WORK)/xcheck_no_reset --simulator "$(GATE_SIM)"
	@echo "cases: flat timing, on the placed levels without wires or tree"
	$(EXPECT) --name flat_timing/short_period --expect $(CHECK_CASES)/flat_timing/short_period/expect -- \
	  $(call flat_timing,$(CHECK_CASE_TOP_NETLIST),$(CHECK_CASE_ENGINE_NETLIST),--ideal-clocks \
	  --sdc $(CHECK_CASES)/flat_timing/short_period/clock_period.sdc,$(CASE_WORK)/flat_short_period)
	@echo "cases: flat timing, on the routed levels with their parasitics"
	$(PYTHON) $(CHECK_CASES)/flat_timing/drop_nets.py --spef $(call CHECK_ENGINE_SPEF,SS) --every 50 \
	  --out $(CASE_WORK)/engine_missing_nets.spef
	$(EXPECT) --name flat_timing/missing_nets --expect $(CHECK_CASES)/flat_timing/missing_nets/expect -- \
	  $(call flat_timing,$(CHECK_TOP_NETLIST),$(CHECK_ENGINE_NETLIST),--top-spef SS=$(call CHECK_TOP_SPEF,SS) \
	  --top-spef FF=$(call CHECK_TOP_SPEF,FF) --block-spef SS=$(CASE_WORK)/engine_missing_nets.spef \
	  --block-spef FF=$(CASE_WORK)/engine_missing_nets.spef,$(CASE_WORK)/flat_missing_nets)
	$(EXPECT) --name flat_timing/foreign_spef --expect $(CHECK_CASES)/flat_timing/foreign_spef/expect -- \
	  $(call flat_timing,$(CHECK_TOP_NETLIST),$(CHECK_ENGINE_NETLIST),--top-spef SS=$(call CHECK_TOP_SPEF,SS) \
	  --top-spef FF=$(call CHECK_TOP_SPEF,FF) --block-spef SS=$(call CHECK_TOP_SPEF,SS) \
	  --block-spef FF=$(call CHECK_TOP_SPEF,FF),$(CASE_WORK)/flat_foreign_spef)
	$(EXPECT) --name flat_timing/hold_target --expect $(CHECK_CASES)/flat_timing/hold_target/expect -- \
	  $(call flat_timing,$(CHECK_TOP_NETLIST),$(CHECK_ENGINE_NETLIST),$(FLAT_PARASITICS) --hold-target-ps 1000,$(CASE_WORK)/flat_hold_target)
	@echo "cases: spare cells, on the routed engine with one spare input left floating"
	$(PYTHON) $(CHECK_CASES)/spares/float_input.py --def $(CHECK_ENGINE_DEF) --out $(CASE_WORK)/engine_floating_spare.def
	$(EXPECT) --name spares/floating_routed --expect $(CHECK_CASES)/spares/floating_routed/expect -- \
	  $(call check_spares,det_engine,$(CASE_WORK)/engine_floating_spare.def)
	@echo "cases: clock tree"
	$(foreach case,within late_insertion wide_skew cut_short,$(EXPECT) --name clock_tree/$(case) \
	  --expect $(CHECK_CASES)/clock_tree/$(case)/expect -- $(PYTHON) $(CHECK_SCRIPTS)/clock_tree.py \
	  --figures $(CHECK_CASES)/clock_tree/$(case)/figures_SS.txt --corner SS --clock clk --clock reg_clk \
	  --max-insertion-ps $(CLOCK_INSERTION_PS) --max-skew-ps $(CLOCK_SKEW_PS) --top trellis_det \
	  --top-netlist $(CHECK_CASE_TOP_NETLIST) --block det_engine=$(CHECK_CASE_ENGINE_NETLIST) --max-slvt-percent $(SLVT_PERCENT) &&) true
	@echo "cases: summed IR drop"
	$(foreach case,over_limit missing_rail within,$(EXPECT) --name summed_ir/$(case) \
	  --expect $(CHECK_CASES)/summed_ir/$(case)/expect -- $(PYTHON) $(CHECK_SCRIPTS)/summed_ir.py \
	  --engine-report $(CHECK_CASES)/summed_ir/$(case)/engine_report.json \
	  --top-report $(CHECK_CASES)/summed_ir/$(case)/top_report.json --max-percent $(IR_DROP_PERCENT) &&) true
	@echo "cases: port slew, on the routed engine with its parasitics"
	$(EXPECT) --name port_slew/low_target --expect $(CHECK_CASES)/port_slew/low_target/expect -- \
	  $(call port_slew,$(call CHECK_ENGINE_SPEF,SS),--max-slew-ps 100,$(CASE_WORK)/port_slew_low_target)
	$(PYTHON) $(CHECK_CASES)/port_slew/drop_port_nets.py --spef $(call CHECK_ENGINE_SPEF,SS) \
	  --out $(CASE_WORK)/engine_no_port_nets.spef
	$(EXPECT) --name port_slew/missing_port_nets --expect $(CHECK_CASES)/port_slew/missing_port_nets/expect -- \
	  $(call port_slew,$(CASE_WORK)/engine_no_port_nets.spef,,$(CASE_WORK)/port_slew_missing_port_nets)
	@echo "cases: don't-use cells"
	$(foreach case,clean listed_cell no_components,$(EXPECT) --name dont_use/$(case) \
	  --expect $(CHECK_CASES)/dont_use/$(case)/expect -- $(PYTHON) $(CHECK_SCRIPTS)/dont_use_cells.py --level $(case) \
	  --dont-use $(DONT_USE_PATTERNS) --def $(CHECK_CASES)/dont_use/$(case)/layout.def &&) true
