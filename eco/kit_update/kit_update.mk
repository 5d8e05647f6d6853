# Kit update

KIT_UPDATE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
KIT_UPDATE_SCRIPTS := $(KIT_UPDATE_ROOT)/eco/kit_update
KIT_UPDATE_CASES := $(KIT_UPDATE_ROOT)/tests/cases/kit_update
FLOW_HOME ?= /opt/orfs/flow
KIT_UPDATE_SOURCE ?= $(FLOW_HOME)/platforms/asap7
KIT_UPDATE_DIR ?= $(KIT_UPDATE_ROOT)/build/kit_update
KIT_UPDATE_THREADS ?= 2
KIT_UPDATE_PYTHON ?= python3
ifndef content_key
include $(KIT_UPDATE_ROOT)/flow/keys.mk
endif

# Updated platform, for PLATFORM_DIR of the flow and the ECO
KIT_UPDATE_PLATFORM := $(KIT_UPDATE_DIR)/asap7
KIT_UPDATE_BANNED := $(KIT_UPDATE_DIR)/banned_cells.txt
KIT_UPDATE_REPORT := $(KIT_UPDATE_DIR)/kit_update_report.txt

.PHONY: kit-update kit-update-check kit-update-test kit-update-count kit-update-replacements \
  kit-update-replacements-check kit-update-replacements-test

kit-update: $(KIT_UPDATE_REPORT)

# The report is written last, so it stands for the whole copy. The thread count is left out of the key, because
# the copy is the same for any count.
$(KIT_UPDATE_REPORT): $(call content_key,$(KIT_UPDATE_DIR)/keys/kit_update.key,$(KIT_UPDATE_SCRIPTS)/kit_update.py \
  $(KIT_UPDATE_SOURCE),$(KIT_UPDATE_PYTHON) --kit $(KIT_UPDATE_SOURCE) --out $(KIT_UPDATE_DIR))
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

# Replacement table of the banned cells
KIT_UPDATE_TABLE := $(KIT_UPDATE_SCRIPTS)/replacements.tsv
KIT_UPDATE_TABLE_CASES := $(KIT_UPDATE_ROOT)/tests/cases/kit_update_replacements
# The layout's don't-use patterns come from the flow settings, also when this file is used on its own.
KIT_UPDATE_DONT_USE ?= $(or $(LAYOUT_DONT_USE_CELLS),$(shell sed -n 's/^LAYOUT_DONT_USE_CELLS *:= *//p' \
  $(KIT_UPDATE_ROOT)/flow/common.mk))

# Regenerate the table and compare it with the committed one
# The first line of each holds the command that wrote it, so it is left out of the comparison.
kit-update-replacements: $(KIT_UPDATE_REPORT)
	$(KIT_UPDATE_PYTHON) $(KIT_UPDATE_SCRIPTS)/replacements.py --kit $(KIT_UPDATE_PLATFORM) \
	  --banned $(KIT_UPDATE_BANNED) --dont-use "$(KIT_UPDATE_DONT_USE)" --out $(KIT_UPDATE_DIR)/replacements.tsv \
	  --threads $(KIT_UPDATE_THREADS)
	tail -n +2 $(KIT_UPDATE_TABLE) > $(KIT_UPDATE_DIR)/replacements.committed.rows
	tail -n +2 $(KIT_UPDATE_DIR)/replacements.tsv > $(KIT_UPDATE_DIR)/replacements.rows
	diff -u $(KIT_UPDATE_DIR)/replacements.committed.rows $(KIT_UPDATE_DIR)/replacements.rows
	@echo "kit-update-replacements: the committed table matches the kit"

# Prove the committed table: make kit-update-replacements-check NETLISTS="a.v b.v"
kit-update-replacements-check: $(KIT_UPDATE_REPORT)
	@test -n "$(NETLISTS)" || { echo "kit-update-replacements-check: set NETLISTS"; exit 1; }
	$(KIT_UPDATE_PYTHON) $(KIT_UPDATE_SCRIPTS)/check_replacements.py --table $(KIT_UPDATE_TABLE) \
	  --kit $(KIT_UPDATE_PLATFORM) --banned $(KIT_UPDATE_BANNED) --dont-use "$(KIT_UPDATE_DONT_USE)" \
	  --threads $(KIT_UPDATE_THREADS) $(NETLISTS)

# Check the committed table, which must pass, and faulty tables, which must fail
kit-update-replacements-test: $(KIT_UPDATE_REPORT)
	$(KIT_UPDATE_PYTHON) $(KIT_UPDATE_TABLE_CASES)/run_cases.py --table $(KIT_UPDATE_TABLE) \
	  --kit $(KIT_UPDATE_PLATFORM) --banned $(KIT_UPDATE_BANNED) --dont-use "$(KIT_UPDATE_DONT_USE)" \
	  --work $(KIT_UPDATE_DIR)/replacement_cases --threads $(KIT_UPDATE_THREADS)
