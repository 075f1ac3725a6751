# ------------------------------------------------------------------
# frozen.mk  RTL of the layouts, before the ring reset mend
# ------------------------------------------------------------------

# Every layout is built from the RTL of release 1.5 and takes the ring
# reset mend in its fix stage, as a change of wiring alone (Record 18).
# That RTL is rtl/ with the mend's patch taken out again.

# ==================================================================
# Settings
# ==================================================================

FROZEN_DIR       ?= build/frozen
FROZEN_PATCH     := eco/ring_reset.patch
FROZEN_SOURCES   := $(sort $(wildcard rtl/*.v))
FROZEN_RTL       := $(patsubst rtl/%,$(FROZEN_DIR)/rtl/%,$(FROZEN_SOURCES))
FROZEN_SYNTH_DIR ?= $(FROZEN_DIR)/synth

.PHONY: frozen-rtl frozen-synth

# ==================================================================
# Copy without the mend
# ==================================================================

frozen-rtl: $(FROZEN_DIR)/rtl/copied

$(FROZEN_DIR)/inputs.stamp: $(FROZEN_SOURCES) $(FROZEN_PATCH) FORCE
	$(call write_stamp,$(FROZEN_SOURCES) $(FROZEN_PATCH),)

# Fuzz 0 and --force make a patch that no longer fits rtl/ exactly
# fail, where patch would otherwise take loose context or stop to ask
$(FROZEN_DIR)/rtl/copied: $(FROZEN_DIR)/inputs.stamp
	rm -rf $(FROZEN_DIR)/rtl
	mkdir -p $(FROZEN_DIR)/rtl
	cp $(FROZEN_SOURCES) $(FROZEN_DIR)/rtl/
	patch --reverse --force --fuzz=0 -p1 --no-backup-if-mismatch -d $(FROZEN_DIR) < $(FROZEN_PATCH)
	touch $@

# ==================================================================
# Synthesis of the copy
# ==================================================================

# The layouts' netlist. A derivative passes its own folder and defines.
# The make call below builds it with the synthesis rules, so this rule
# stands only where the synthesis folder is another.
frozen-synth: $(FROZEN_SYNTH_DIR)/neuro_tile.v

ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(FROZEN_SYNTH_DIR)))
$(FROZEN_SYNTH_DIR)/neuro_tile.v: $(FROZEN_DIR)/rtl/copied FORCE
	$(MAKE) synth SYNTH_SOURCES="$(FROZEN_RTL)" SYNTH_DIR=$(FROZEN_SYNTH_DIR)

$(FROZEN_SYNTH_DIR)/neuro_tile.sdc: $(FROZEN_SYNTH_DIR)/neuro_tile.v
	@test -f $@
endif
