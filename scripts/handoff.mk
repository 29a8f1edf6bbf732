# HAND-OFF
# Each revision's views of both levels go into build/handoff/REVISION/LEVEL, written from the level's
# final layout: the base's from the flow's build folder, revision B's from its own. The slice comes
# first, since the top's timing models read the slice's from the same hand-off.
HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= 2

HANDOFF_base_ni_slice ?= $(SLICE_OUT)
HANDOFF_base_ni_top   ?= $(TOP_OUT)
HANDOFF_revb_ni_slice ?= $(REVB_FLOW)/ni_slice
HANDOFF_revb_ni_top   ?= $(REVB_FLOW)/ni_top

# Each mode's SDC files as the level's sign-off configuration lists them.
HANDOFF_MODE_SDC = $(shell python3 -c "import tomllib; print(' '.join(next((m['sdc'] for m in \
  tomllib.load(open('signoff/$(1).toml', 'rb'))['mode'] if m['name'] == '$(2)'), [])))")

HANDOFF_ENV_ni_slice = $(SLICE_ENV)
HANDOFF_ENV_ni_top   = $(TOP_ENV) MACRO_LIB_DIR=$(HANDOFF_DIR)/$(1)/ni_slice

# $(1) revision, $(2) level
define handoff_level
	env $(call HANDOFF_ENV_$(2),$(1)) OUT=$(HANDOFF_$(1)_$(2)) THREADS=$(HANDOFF_THREADS) REVISION=$(1) \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(1)/$(2) HANDOFF_LOGS=$(HANDOFF_DIR)/logs/$(1)/$(2) \
	  HANDOFF_SDC_func="$(call HANDOFF_MODE_SDC,$(2),func)" HANDOFF_SDC_shift="$(call HANDOFF_MODE_SDC,$(2),shift)" \
	  scripts/handoff/handoff.sh
endef

.PHONY: handoff handoff-base handoff-revb handoff-pin-order
handoff: handoff-base handoff-revb
	$(MAKE) --no-print-directory handoff-pin-order

handoff-base:
	$(call handoff_level,base,ni_slice)
	$(call handoff_level,base,ni_top)

handoff-revb:
	$(call handoff_level,revb,ni_slice)
	$(call handoff_level,revb,ni_top)

# Both revisions must hand off the same pin order file at each level.
handoff-pin-order:
	@for level in ni_slice ni_top; do \
	  base=$(HANDOFF_DIR)/base/$$level/$${level}_pin_order.csv; \
	  revb=$(HANDOFF_DIR)/revb/$$level/$${level}_pin_order.csv; \
	  diff $$base $$revb > $(HANDOFF_DIR)/logs/$${level}_pin_order.diff \
	    || { echo "handoff: the $$level pin order differs between the revisions"; head -5 $(HANDOFF_DIR)/logs/$${level}_pin_order.diff; exit 1; }; \
	  echo "handoff: $$level has the same pin order in both revisions, $$(tail -n +2 $$base | wc -l) pins"; \
	done
