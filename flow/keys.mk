# Content keys

KEY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KEY_PYTHON ?= python3

# A rule that depends on $(call content_key,KEY,FILES,VALUES) is redone when the content of FILES (folders taken
# whole) or the text of VALUES changes, because the key file KEY is rewritten, and its date moved, only then.
content_key = $(eval key_goal := $(.DEFAULT_GOAL))$(eval $(call key_rule,$(1),$(2),$(3)))$(key_goal_back)$(1)

# The default goal is put back, because a key's rule would take it when it comes first.
key_goal_back = $(eval .DEFAULT_GOAL := $(key_goal))

# Settings as the key holds them, without the path of make itself
key_text = $(subst #,\#,$(subst $$,$$$$,$(strip $(subst $(MAKE),make,$(1)))))

# Rule of one key
# The key is checked even under make -n, so that a dry run shows what a real run would redo. A key written for
# the first time is dated by its newest input, or 1970 with KEY_ADOPT=1, which keeps the results of a build
# folder that had no keys yet.
# The inputs are the key's prerequisites, so that a file that a rule writes, such as the updated kit's report, is
# written before the key reads it. In a dry run that rule is only printed, so an input that is not there yet is
# taken as changed: the stage is shown as redone and no key is written.
define key_rule
$(1): FORCE $(2)
	+@$(KEY_PYTHON) $(KEY_ROOT)/scripts/content_key.py --key $$@ --root $(KEY_ROOT) $$(if $$(KEY_ADOPT),--adopt) \
	  $$(if $$(findstring n,$$(firstword -$$(MAKEFLAGS))),--dry-run) $$(KEY_FILES)
$(1): KEY_FILES := $(call key_text,$(2))
$(1): export KEY_VALUES := $(call key_text,$(3))
.PHONY: FORCE
FORCE:
endef
