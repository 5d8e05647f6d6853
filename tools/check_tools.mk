# Tool commands of the own sign-off checks

SIM_EXE ?= poppy

# Four-state run of a netlist testbench, compiled and run at once
# The check fills in {files} and {top}. Specify blocks are off because the kit's paths carry no delay.
GATE_SIM = $(SIM_EXE) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f {files} --top {top}

# Flat timing session in OpenROAD's Tcl; the check fills in {script}
# The session sources FLAT_TIMER_SETUP before it reads the design.
FLAT_TIMER_SETUP := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/flat_timer.tcl
FLAT_TIMER = env FLAT_TIMER_SETUP=$(FLAT_TIMER_SETUP) $(LAYOUT_EXE) -exit -no_splash {script}
