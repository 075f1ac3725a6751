# ------------------------------------------------------------------
# trial.mk  Patched RTL copy of the metal-only trial
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================

TRIAL_DIR       := build/trial
TRIAL_PATCH     ?= eco/zero_weight.patch
TRIAL_CONFIG    := signoff/neuro_tile_eco79_trial.toml
TRIAL_SOURCES   := $(sort $(wildcard rtl/*.v))
TRIAL_INPUTS    := $(TRIAL_SOURCES) $(TRIAL_PATCH) design.json
TRIAL_CHECK_DIR := $(TRIAL_DIR)/patch_check
TRIAL_CHANGED   := rtl/nt_unpack_lane.v

# Expanded when a recipe runs, after the copy is made
TRIAL_RTL        = $(sort $(wildcard $(TRIAL_DIR)/rtl/*.v))

# Every make call on the trial's folders carries these, so the stamps
# see the same settings each time
TRIAL_SETTINGS   = RTL="$(TRIAL_RTL)" SYNTH_DIR=$(TRIAL_DIR)/synth EQUIV_DIR=$(TRIAL_DIR)/eqcheck

.PHONY: trial-rtl trial-rtl-check trial-synth trial-equiv trial-function

# $(call patched_copy,folder): rtl/*.v copied into folder/rtl and the
# patch applied there. Fuzz 0 and --forward make a patch that does not
# apply exactly fail, where patch would otherwise take loose context
# or stop to ask.
define patched_copy
	rm -rf $(1)/rtl
	mkdir -p $(1)/rtl
	cp $(TRIAL_SOURCES) $(1)/rtl/
	patch --fuzz=0 --forward -p1 --no-backup-if-mismatch -d $(1) < $(TRIAL_PATCH)
endef

# ==================================================================
# Patched copy
# ==================================================================

trial-rtl: $(TRIAL_DIR)/design.json

$(TRIAL_DIR)/inputs.stamp: $(TRIAL_INPUTS) FORCE
	$(call write_stamp,$(TRIAL_INPUTS),)

# The copy's design file is generated from design.json with its files
# on the copy. JSON holds no comment, so it says nothing of its origin.
$(TRIAL_DIR)/design.json: $(TRIAL_DIR)/inputs.stamp
	rm -f $@
	$(call patched_copy,$(TRIAL_DIR))
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    design["files"] = ["$(TRIAL_DIR)/" + name for name in design["files"]]; \
	    json.dump(design, sys.stdout, indent=2); print()' > $@.next
	mv -f $@.next $@

# The patch on a fresh copy in a scratch folder, which must differ
# from rtl/ in the one file alone
trial-rtl-check: $(TRIAL_SOURCES) $(TRIAL_PATCH)
	rm -rf $(TRIAL_CHECK_DIR)
	$(call patched_copy,$(TRIAL_CHECK_DIR))
	@diff -rq rtl $(TRIAL_CHECK_DIR)/rtl > $(TRIAL_CHECK_DIR)/changed.txt; test $$? -le 1 \
	    || { echo "trial-rtl-check: FAIL, the copy could not be compared with rtl/"; exit 1; }
	@cat $(TRIAL_CHECK_DIR)/changed.txt
	@test "$$(cat $(TRIAL_CHECK_DIR)/changed.txt)" = "Files $(TRIAL_CHANGED) and $(TRIAL_CHECK_DIR)/$(TRIAL_CHANGED) differ" \
	    || { echo "trial-rtl-check: FAIL, the copy differs from rtl/ in more or other than $(TRIAL_CHANGED)"; exit 1; }
	@echo "trial-rtl-check: PASS, $(TRIAL_PATCH) applies with no fuzz and changes $(TRIAL_CHANGED) alone"

# ==================================================================
# Synthesis and equivalence of the copy
# ==================================================================

trial-synth: trial-rtl
	$(MAKE) synth $(TRIAL_SETTINGS)

# The copy's netlist against the copy's RTL
trial-equiv: trial-synth
	$(MAKE) equiv EQUIV_NETLIST=$(TRIAL_DIR)/synth/neuro_tile.v $(TRIAL_SETTINGS)

# ==================================================================
# Function of the copy
# ==================================================================

# Adding zero leaves every sum as it was, so the bench's results hold.
# Its workload figures may move, and are printed here.
trial-function: trial-rtl
	signoff run $(TRIAL_CONFIG) --only lock,design,bench --out $(CI_DIR)/function_trial
	@for figure in updates_per_cycle sweep_cycles; do \
	    grep -h "^FIGURE $$figure " $(CI_DIR)/function_trial/bench/run.test=workload.log \
	    || { echo "trial-function: FAIL, the workload run printed no $$figure"; exit 1; }; \
	done

# ==================================================================
# Metal-only trial
# ==================================================================

# The revision with its spares takes the copy's change in metal alone.
# Its routed netlist is proved against the copy's RTL, and sign-off
# judges it in a folder of its own.
TRIAL_SIGNOFF_DIR := build/eco_metal/signoff

.PHONY: eco-metal-trial

eco-metal-trial: trial-equiv pnr-eco $(SRAM_SIGNOFF_VIEWS)
	$(MAKE) eco-metal-layout
	$(MAKE) equiv EQUIV_NETLIST=build/eco_metal/trial.v $(TRIAL_SETTINGS)
	signoff run $(TRIAL_CONFIG) --out $(TRIAL_SIGNOFF_DIR) $(SIGNOFF_FLAGS)
