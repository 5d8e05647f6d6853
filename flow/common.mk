# Flow settings of both levels

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8

export PLATFORM = asap7
export FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(KIT_DIR)/lib/NLDM
KIT_LEFS := $(KIT_DIR)/lef

# Threshold flavours, LVT first
# The first flavour gives the flops, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
VT_TAGS := L R SL

# Library views per corner
# The kit ships typical views only for its SRAMs, so they stand in at every corner.
cell_libs = $(foreach vt,$(VT_TAGS),$(addprefix $(KIT_LIBS)/asap7sc7p5t_,\
  INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib))
SRAM_NAMES := fakeram_256x128 fakeram7_64x256
SRAM_LIBS := $(foreach name,$(SRAM_NAMES),$(KIT_LIBS)/$(name).lib)
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(KIT_LEFS)/$(name).lef)
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(KIT_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, and SDFH is brought in only by the scan swap after the floorplan. The layout keeps the
# kit's fractional-drive cells (*xp*) out, as its platform does, except the hold delay cells HB2xp67 to HB4xp67 in
# LVT and RVT: at FF one of them gives 15 to 40 ps, where a BUFx2 gives about 12, so a 50 ps SRAM hold or a
# 25 ps port hold takes one or two cells in place of a chain of four. The SLVT ones stay out, since the kit update
# bans SLVT cells below x2. HB1xp67 stays out too: with no more delay than a BUFx2, setup and slew repair took it
# as a small buffer (1,293 of the top's repair buffers), and one of them drove 346 ps against the 320 ps limit. The
# patterns name each first letter, because a pattern cannot leave one name out. The clock gates stay off the
# layout's list, since the RTL instantiates them and no repair adds one.
XP_FAMILIES := A B C D E F G I J K L M N O P Q R S T U V W X Y Z HA HB1
SYNTH_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*
LAYOUT_DONT_USE_CELLS := *x1p*_ASAP7* $(foreach family,$(XP_FAMILIES),$(family)*xp*_ASAP7*) HB*xp*_ASAP7_75t_SL \
  DFFHQx4* SDFL*

# Spare cells
# Every cell must have a whole spare group within 30 um (x plus y). Groups are placed to reach every row within
# 26 um, which leaves 4 um for the cells that later stages add or move.
export SPARE_COVER_UM = 26
SPARE_MIN_PERCENT := 1
SPARE_MAX_PERCENT := 3

# Routed stages' view of the SRAM clock wires
export SRAM_CLOCK_DERATE_TCL = $(FLOW_ROOT)/flow/scripts/sram_clock_derate.tcl

# Don't-use list of the floorplan's timing repair
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scripts/floorplan_dont_use.tcl

# Sources
RTL_COMMON := $(sort $(wildcard $(FLOW_ROOT)/rtl/common/*.sv))
RTL_ENGINE := $(filter %_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/engine/*.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/engine/*.sv)))
RTL_TOP := $(filter %_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/top/*.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/top/*.sv)))
ENGINE_SDC ?= $(FLOW_ROOT)/flow/constraints/det_engine_func.sdc
ENGINE_VIEW_SDC ?= $(FLOW_ROOT)/flow/constraints/det_engine_views.sdc
TOP_SDC ?= $(FLOW_ROOT)/flow/constraints/trellis_det_func.sdc
SDC_HELPER_DIR := /opt/signoff

# Build folders
ENGINE_WORK := $(FLOW_BUILD)/det_engine
TOP_WORK := $(FLOW_BUILD)/trellis_det
ENGINE_RESULTS := $(ENGINE_WORK)/results/asap7/det_engine/base
TOP_RESULTS := $(TOP_WORK)/results/asap7/trellis_det/base
ENGINE_NETLIST := $(ENGINE_WORK)/synth/det_engine.v
TOP_NETLIST := $(TOP_WORK)/synth/trellis_det.v
ENGINE_ABSTRACT := $(ENGINE_WORK)/abstract

# Stage keys
# The stock flow reads its platform from PLATFORM_DIR, which a run on a kit copy sets beside KIT_DIR.
include $(FLOW_ROOT)/flow/keys.mk
FLOW_KEYS := $(FLOW_BUILD)/keys
KIT_KEY_FILES = $(sort $(KIT_DIR) $(PLATFORM_DIR))
