# ------------------------------------------------------------------
# window.mk  Spike window and SRAM port selects in poppy
# ------------------------------------------------------------------

# The simulator command, the models and the simulate helper come from
# checks.mk
ifeq ($(origin simulate),undefined)
include tools/checks.mk
endif

# ==================================================================
# Settings
# ==================================================================

WINDOW_DIR     ?= build/window
WINDOW_PERIOD  ?= 12.658
WINDOW_TEST    ?= workload

WINDOW_ARGS     = --top nt_window_probe +test=$(WINDOW_TEST) +ring_period_ns=50 +period_ns=$(WINDOW_PERIOD)
WINDOW_FILES   := $(WINDOW_DIR)/files.f $(WINDOW_DIR)/sim.log $(WINDOW_DIR)/parse.log $(WINDOW_DIR)/window.tsv
WINDOW_EMPTY   := $(WINDOW_DIR)/no_spikes

.PHONY: workload-window workload-window-fails

# ==================================================================
# Workload window
# ==================================================================

# The probe is a second top beside the bench and reads it by
# hierarchical names. The bench reads tests/cases, so the run starts
# from the project root.
workload-window: $(SRAM_MODELS)
	@mkdir -p $(WINDOW_DIR)
	@rm -f $(WINDOW_FILES)
	@test -n "$(RTL)" || { echo "workload-window: FAIL, no RTL"; exit 1; }
	@printf '%s\n' +incdir+tb $(ALL_MODELS) $(RTL) tb/neuro_tile_tb.sv tests/window_probe.sv > $(WINDOW_DIR)/files.f
	@echo "workload-window: +test=$(WINDOW_TEST) at $(WINDOW_PERIOD) ns$(if $(strip $(RTL_DEFINES)), with $(strip $(RTL_DEFINES)))"
	$(call simulate,workload-window run,$(WINDOW_DIR),neuro_tile_tb,$(WINDOW_ARGS),BENCH PASS)
	@python3 scripts/workload_window.py $(WINDOW_DIR)/sim.log --out $(WINDOW_DIR)/window.tsv \
	    > $(WINDOW_DIR)/parse.log 2>&1; status=$$?; cat $(WINDOW_DIR)/parse.log; \
	    if [ $$status != 0 ]; then echo "workload-window: FAIL, parser exit $$status"; exit 1; fi
	@echo "workload-window: PASS, table in $(WINDOW_DIR)/window.tsv"

# A run without spikes must pass in the simulator and fail in the
# parser, with the parser's own message
workload-window-fails: $(SRAM_MODELS)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) workload-window \
	    WINDOW_TEST=ring WINDOW_DIR=$(WINDOW_EMPTY); \
	then echo "workload-window-fails: FAIL, the run without spikes passed"; exit 1; fi
	@grep -q '^BENCH PASS' $(WINDOW_EMPTY)/sim.log \
	    || { echo "workload-window-fails: FAIL, the simulation of the run without spikes failed"; exit 1; }
	@grep -q '^workload_window: FAIL, no window, no spike packet' $(WINDOW_EMPTY)/parse.log \
	    || { echo "workload-window-fails: FAIL, the parser did not report the missing window"; exit 1; }
	@echo "workload-window-fails: PASS, the parser failed on the run without spikes"
