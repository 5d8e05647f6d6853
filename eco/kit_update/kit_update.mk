# Kit update

KIT_UPDATE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
KIT_UPDATE_SCRIPTS := $(KIT_UPDATE_ROOT)/eco/kit_update
KIT_UPDATE_CASES := $(KIT_UPDATE_ROOT)/tests/cases/kit_update
FLOW_HOME ?= /opt/orfs/flow
KIT_UPDATE_SOURCE ?= $(FLOW_HOME)/platforms/asap7
KIT_UPDATE_DIR ?= $(KIT_UPDATE_ROOT)/build/kit_update
KIT_UPDATE_THREADS ?= 2
KIT_UPDATE_PYTHON ?= python3

# Updated platform, for PLATFORM_DIR of the flow and the ECO
KIT_UPDATE_PLATFORM := $(KIT_UPDATE_DIR)/asap7
KIT_UPDATE_BANNED := $(KIT_UPDATE_DIR)/banned_cells.txt
KIT_UPDATE_REPORT := $(KIT_UPDATE_DIR)/kit_update_report.txt

.PHONY: kit-update kit-update-check kit-update-test kit-update-count

kit-update: $(KIT_UPDATE_REPORT)

# The report is written last, so it stands for the whole copy.
$(KIT_UPDATE_REPORT): $(KIT_UPDATE_SCRIPTS)/kit_update.py $(KIT_UPDATE_SOURCE)/config.mk
	$(KIT_UPDATE_PYTHON) $(KIT_UPDATE_SCRIPTS)/kit_update.py --kit $(KIT_UPDATE_SOURCE) \
	  --out $(KIT_UPDATE_DIR) --threads $(KIT_UPDATE_THREADS)
	test -s $@

kit-update-check: $(KIT_UPDATE_REPORT)
	$(KIT_UPDATE_PYTHON) $(KIT_UPDATE_SCRIPTS)/check_kit_update.py --kit $(KIT_UPDATE_SOURCE) \
	  --copy $(KIT_UPDATE_PLATFORM) --banned $(KIT_UPDATE_BANNED) --threads $(KIT_UPDATE_THREADS)

# Check the good copy and a faulty copy for each case
kit-update-test: $(KIT_UPDATE_REPORT)
	$(KIT_UPDATE_PYTHON) $(KIT_UPDATE_CASES)/run_cases.py --kit $(KIT_UPDATE_SOURCE) \
	  --good $(KIT_UPDATE_PLATFORM) --banned $(KIT_UPDATE_BANNED) --work $(KIT_UPDATE_DIR)/cases \
	  --threads $(KIT_UPDATE_THREADS)

# Banned instances in a netlist: make kit-update-count NETLIST=path/to/netlist.v
kit-update-count: $(KIT_UPDATE_REPORT)
	@test -n "$(NETLIST)" || { echo "kit-update-count: set NETLIST"; exit 1; }
	$(KIT_UPDATE_PYTHON) $(KIT_UPDATE_SCRIPTS)/count_banned.py $(NETLIST) --banned $(KIT_UPDATE_BANNED) \
	  $(if $(NETLIST_TOP),--top $(NETLIST_TOP))
