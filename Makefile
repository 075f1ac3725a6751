# ------------------------------------------------------------------
# Makefile  Build, check and sign off the core tile
# ------------------------------------------------------------------

include tools/tools.mk
include eco/frozen.mk
include tools/pnr.mk
include tools/checks.mk
include tools/window.mk
include eco/trial.mk

SIGNOFF_CONFIG := signoff/neuro_tile.toml

# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS  ?=
CI_DIR         := build/ci

.PHONY: all test function placed-equiv ci signoff signoff-eco signoff-eco95 signoff-all views-eco-commit \
        views-eco95-commit

all: pnr

# ==================================================================
# Function: lock, design, testbench, coverage and mutants
# ==================================================================

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# ==================================================================
# Placed netlist against the RTL
# ==================================================================

placed-equiv: $(PNR_DIR)/4_mend.odb
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/4_mend.v

# ==================================================================
# Continuous integration
# ==================================================================

# Function first, then the flow through global placement and scan
# stitching from the RTL of release 1.5, the ring reset mend on the
# placed layout and its equivalence with the RTL, the early sign-off of the
# placed layout, the floorplan and scan check, the floorplan on a
# narrower core that must miss the starting utilization, the shift
# simulation of every chain, the four-state reset simulation of the
# RTL and the synthesized netlist, the timing of both resets'
# assertion to the SRAM selects and the ports on the mended placed
# layout, two tiles in series on the ring, the
# workload's spike window, for the low-power derivative its function
# checks, synthesis and netlist equivalence, the spare check of the
# 79 MHz revision seen to fail without one cluster, and for the
# metal-only trial the patch on a fresh copy, the testbench on the
# patched copy, and its synthesis and equivalence, and for the compact
# derivative its floorplan and placement with the floorplan check, the
# moved pin and the narrower core seen to fail, and its committed
# views' pin check with the base's pin file seen to fail.
ci: function pnr check-floorplan-fails check-utilization-fails placed-equiv pnr-early \
    scan-shift scan-shift-fails reset-x reset-x-fails pnr-mend check-reset-timing check-reset-timing-fails \
    ring-pair ring-pair-fails workload-window workload-window-fails function-lp synth-lp equiv-lp \
    spare-check spare-check-fails trial-rtl-check trial-function trial-equiv pnr-compact-place \
    check-compact-pins
	@echo "ci: $(words $^) passed, 0 failed"

test: ci

# ==================================================================
# Sign-off
# ==================================================================

# The base: every stage to GDS, the project's own checks on the routed
# layout, the hand-off views and their read-back, then the whole
# sign-off run
signoff: synth pnr-gds check-floorplan $(SRAM_SIGNOFF_VIEWS)
	$(MAKE) scan-shift SCAN_NETLIST=$(PNR_DIR)/7_fix.v
	$(MAKE) reset-x
	$(MAKE) check-reset-timing RESET_TIMING_STAGE=7_fix
	$(MAKE) ring-pair
	$(MAKE) views check-views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# The 79 MHz revision, made from the routed base by the ECO stage, with
# its change limit seen to stop a round on a bad input and its netlist
# proved equivalent to the RTL. The congestion comparison with the base
# misses by one track on one edge (an open miss, see the README); the
# sign-off run is made all the same, and the target fails after it.
ECO_SIGNOFF_CONFIG := signoff/neuro_tile_eco79.toml
ECO_VIEWS          := HANDOFF_DB=$(ECO_DIR)/eco.odb HANDOFF_SPEF_SLOW=$(ECO_DIR)/eco_slow.spef \
                      HANDOFF_SPEF_FAST=$(ECO_DIR)/eco_fast.spef HANDOFF_PERIOD=12.658 \
                      HANDOFF_DIR=$(ECO_DIR)/views HANDOFF_COMMIT_DIR=views/eco79

ECO_CONGESTION_STATUS := $(ECO_DIR)/reports/congestion.status

signoff-eco: synth pnr-eco pnr-eco-gds $(SRAM_SIGNOFF_VIEWS)
	$(MAKE) eco-limit-fails
	$(MAKE) spare-check spare-check-fails
	$(MAKE) eco79-congestion-fails
	$(MAKE) equiv EQUIV_NETLIST=$(ECO_DIR)/eco.v
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_DIR)/eco.v
	$(MAKE) check-reset-timing RESET_TIMING_DB=$(ECO_DIR)/eco.odb \
	    RESET_TIMING_SPEF="$(ECO_DIR)/eco_slow.spef $(ECO_DIR)/eco_fast.spef" \
	    RESET_TIMING_PERIOD=12.658 RESET_TIMING_LOG=$(ECO_DIR)/reports/check_reset_timing.log
	$(MAKE) views check-views $(ECO_VIEWS)
	@if $(MAKE) eco79-congestion; then echo passed > $(ECO_CONGESTION_STATUS); \
	else echo failed > $(ECO_CONGESTION_STATUS); echo "signoff-eco: the congestion comparison failed, the sign-off run goes on"; fi
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	@grep -qx passed $(ECO_CONGESTION_STATUS) \
	    || { echo "signoff-eco: FAIL, the congestion comparison failed, see $(ECO_DIR)/reports/congestion_compare.rpt.failed"; exit 1; }

views-eco-commit: pnr-eco
	$(MAKE) views-commit $(ECO_VIEWS)
	cp $(ECO_DIR)/reports/round_*_changes.tsv $(ECO_DIR)/reports/eco_summary.rpt \
	    $(ECO_DIR)/reports/spare_cells.tsv views/eco79/

# Spare clusters of the revision: every logic cell of its DEF within
# the limit of a cluster, and the same check on that DEF with one
# cluster taken out, which must fail. The compact derivative runs the
# same rules on its own DEF and budget, with SPARE_CHECK_NEEDS empty.
SPARE_CHECK_DIR    ?= build/spare_check
SPARE_DROP         ?= c00
SPARE_CHECK_DEF    ?= $(ECO_DEF)
SPARE_CHECK_REPORT ?= $(ECO_DIR)/reports/spare_check.rpt
SPARE_CHECK_NEEDS  ?= pnr-eco
SPARE_BUDGET_ARG   ?=
SPARE_CHECK_ARGS    = --limit $(SPARE_LIMIT) --channel-limit $(SPARE_CHANNEL) $(SPARE_BUDGET_ARG)

.PHONY: spare-plan spare-check spare-check-fails

spare-plan: $(SPARE_PLAN)
	@tail -n 1 $(ECO_DIR)/reports/spare_plan.rpt

spare-check: $(SPARE_CHECK_NEEDS)
	python3 scripts/spare_plan.py check --def $(SPARE_CHECK_DEF) $(SPARE_CHECK_ARGS) --report $(SPARE_CHECK_REPORT)

spare-check-fails: $(SPARE_CHECK_NEEDS)
	@mkdir -p $(SPARE_CHECK_DIR)
	awk -v drop=spare_$(SPARE_DROP)_ ' \
	    NR == FNR { if (/^COMPONENTS/) inside = 1; if (/^END COMPONENTS/) inside = 0; \
	                if (inside && index($$2, drop) == 1) removed++; next } \
	    /^COMPONENTS/ { print "COMPONENTS", $$2 - removed, ";"; inside = 1; next } \
	    /^END COMPONENTS/ { inside = 0 } \
	    !(inside && index($$2, drop) == 1)' $(SPARE_CHECK_DEF) $(SPARE_CHECK_DEF) > $(SPARE_CHECK_DIR)/without_$(SPARE_DROP).def
	@if python3 scripts/spare_plan.py check --def $(SPARE_CHECK_DIR)/without_$(SPARE_DROP).def $(SPARE_CHECK_ARGS) \
	    --report $(SPARE_CHECK_DIR)/check.rpt > $(SPARE_CHECK_DIR)/check.log 2>&1; \
	then echo "spare-check-fails: FAIL, the check passed the layout without cluster $(SPARE_DROP)"; exit 1; fi
	@grep -E '^spare_plan: FAIL, .*over the limit' $(SPARE_CHECK_DIR)/check.log \
	    || { tail -n 5 $(SPARE_CHECK_DIR)/check.log; echo "spare-check-fails: FAIL, the check stopped otherwise"; exit 1; }
	@echo "spare-check-fails: PASS, the check failed the layout without cluster $(SPARE_DROP)"

# The 95 MHz grade, made from the routed base by the ECO stage at
# 10.526 ns: the congestion comparison seen to fail on a bad input, the
# equivalence of its netlist with the RTL, the shift simulation of it, the reset timing on its database,
# its views and their read-back, its congestion against the base's,
# then the whole sign-off run. The congestion comparison fails on the
# grade (an open miss, see the README); the sign-off run is made all the
# same, and the target fails after it.
ECO95_PERIOD         := 10.526
ECO95_SIGNOFF_CONFIG := signoff/neuro_tile_eco95.toml
ECO95_VIEWS          := HANDOFF_DB=$(ECO95_DIR)/eco.odb HANDOFF_SPEF_SLOW=$(ECO95_DIR)/eco_slow.spef \
                        HANDOFF_SPEF_FAST=$(ECO95_DIR)/eco_fast.spef HANDOFF_PERIOD=$(ECO95_PERIOD) \
                        HANDOFF_DIR=$(ECO95_DIR)/views HANDOFF_COMMIT_DIR=views/eco95

ECO95_CONGESTION_STATUS := $(ECO95_DIR)/reports/congestion.status

signoff-eco95: synth pnr-eco95 pnr-eco95-gds $(SRAM_SIGNOFF_VIEWS)
	$(MAKE) eco-congestion-fails
	$(MAKE) equiv EQUIV_NETLIST=$(ECO95_DIR)/eco.v
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO95_DIR)/eco.v
	$(MAKE) check-reset-timing RESET_TIMING_DB=$(ECO95_DIR)/eco.odb \
	    RESET_TIMING_SPEF="$(ECO95_DIR)/eco_slow.spef $(ECO95_DIR)/eco_fast.spef" \
	    RESET_TIMING_PERIOD=$(ECO95_PERIOD) RESET_TIMING_LOG=$(ECO95_DIR)/reports/check_reset_timing.log
	$(MAKE) views check-views $(ECO95_VIEWS)
	@if $(MAKE) eco95-congestion; then echo passed > $(ECO95_CONGESTION_STATUS); \
	else echo failed > $(ECO95_CONGESTION_STATUS); echo "signoff-eco95: the congestion comparison failed, the sign-off run goes on"; fi
	signoff run $(ECO95_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	@grep -qx passed $(ECO95_CONGESTION_STATUS) \
	    || { echo "signoff-eco95: FAIL, the congestion comparison failed, see $(ECO95_DIR)/reports/congestion_compare.rpt.failed"; exit 1; }

views-eco95-commit: pnr-eco95
	$(MAKE) views-commit $(ECO95_VIEWS)
	cp $(ECO95_DIR)/reports/round_*_changes.tsv $(ECO95_DIR)/reports/eco_summary.rpt views/eco95/

# The low-power derivative: the same RTL with the SRAM port clocks
# gated, in its own build folders from synthesis to GDS, closed at
# 12.658 ns on the corner views of the SRAMs
LP_PERIOD   := 12.658
LP_DIR      := build/lp
LP_DEFINES  := NT_SRAM_CLOCK_GATING
LP_SETTINGS := RTL_DEFINES=$(LP_DEFINES) SYNTH_DIR=$(LP_DIR)/synth PNR_DIR=$(LP_DIR)/pnr \
               EQUIV_DIR=$(LP_DIR)/eqcheck CHECKS_DIR=$(LP_DIR)/checks PNR_GDS=build/neuro_tile_lp.gds \
               FROZEN_SYNTH_DIR=$(LP_DIR)/frozen/synth \
               PNR_NETLIST=$(LP_DIR)/frozen/synth/neuro_tile.v PNR_SDC=$(LP_DIR)/frozen/synth/neuro_tile.sdc \
               PNR_SRAM_VIEWS=$(LP_DIR)/synth/views PNR_SRAM_TIMING=corner PNR_REPAIR_PERIOD=$(LP_PERIOD) \
               PNR_RESET_TREE_BOUND=8.5
LP_VIEWS    := HANDOFF_PERIOD=$(LP_PERIOD) HANDOFF_COMMIT_DIR=views/lp
LP_CONFIG   := signoff/neuro_tile_lp.toml

.PHONY: pnr-lp pnr-lp-image synth-lp equiv-lp function-lp signoff-lp views-lp-commit sram-signoff-views power-eco79-window power-lp-run

sram-signoff-views: $(SRAM_SIGNOFF_VIEWS)

pnr-lp:
	$(MAKE) pnr-gds check-floorplan sram-signoff-views $(LP_SETTINGS)

# Every make call on the derivative's folders must carry its settings,
# or the stamps see other settings and the stages run again as the base's
pnr-lp-image:
	$(MAKE) pnr-route-image $(LP_SETTINGS)

synth-lp:
	$(MAKE) synth $(LP_SETTINGS)

# The synthesized netlist of the derivative against its RTL
equiv-lp:
	$(MAKE) equiv EQUIV_NETLIST=$(LP_DIR)/synth/neuro_tile.v $(LP_SETTINGS)

function-lp:
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_lp

# The derivative from the sources: every stage to GDS, the equivalence
# of its routed netlist with the RTL, the shift simulation of every
# chain, the four-state reset simulation, the reset timing with the 18
# gate enables among its endpoints, two tiles on the ring, the views
# and their read-back, then the whole sign-off run
signoff-lp: pnr-lp synth-lp
	$(MAKE) equiv EQUIV_NETLIST=$(LP_DIR)/pnr/7_fix.v $(LP_SETTINGS)
	$(MAKE) scan-shift SCAN_NETLIST=$(LP_DIR)/pnr/7_fix.v SCAN_REPORT=$(LP_DIR)/pnr/reports/4_scan_chains.rpt $(LP_SETTINGS)
	$(MAKE) reset-x $(LP_SETTINGS)
	$(MAKE) check-reset-timing RESET_TIMING_STAGE=7_fix RESET_TIMING_PERIOD=$(LP_PERIOD) RESET_TIMING_GATES=18 $(LP_SETTINGS)
	$(MAKE) ring-pair $(LP_SETTINGS)
	$(MAKE) views check-views $(LP_VIEWS) $(LP_SETTINGS)
	signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS)

# Power of the 79 MHz revision over the spike window and over the whole
# run, each with its own output folder, for the derivative's goal
power-eco79-window:
	signoff run signoff/neuro_tile_eco79_window.toml --only power --out build/measure/eco79_window
	signoff run $(ECO_SIGNOFF_CONFIG) --only power --out build/measure/eco79_run

# Power of the derivative over the whole run, beside the window of its
# sign-off
power-lp-run:
	signoff run signoff/neuro_tile_lp_run.toml --only power --out build/measure/lp_run

views-lp-commit:
	$(MAKE) views-commit $(LP_VIEWS) $(LP_SETTINGS)

# The compact derivative: the base's netlist on the outline of
# flow/layouts/neuro_tile_compact.tcl, closed at 12.658 ns on the corner
# views of the SRAMs, in folders of its own, with spare clusters added
# by the ECO stage on its routed database
COMPACT_PERIOD   := 12.658
COMPACT_DIR      := build/compact
COMPACT_SETTINGS := PNR_LAYOUT=neuro_tile_compact PNR_DIR=$(COMPACT_DIR)/pnr CHECKS_DIR=$(COMPACT_DIR)/checks \
                    PNR_GDS=$(COMPACT_DIR)/pnr/neuro_tile_compact_route.gds PNR_SRAM_TIMING=corner \
                    PNR_REPAIR_PERIOD=$(COMPACT_PERIOD)
COMPACT_SPARES   := $(COMPACT_DIR)/spares
COMPACT_VIEWS    := HANDOFF_DB=$(COMPACT_SPARES)/eco.odb HANDOFF_SPEF_SLOW=$(COMPACT_SPARES)/eco_slow.spef \
                    HANDOFF_SPEF_FAST=$(COMPACT_SPARES)/eco_fast.spef HANDOFF_PERIOD=$(COMPACT_PERIOD) \
                    HANDOFF_DIR=$(COMPACT_SPARES)/views HANDOFF_COMMIT_DIR=views/compact
COMPACT_CONFIG   := signoff/neuro_tile_compact.toml
COMPACT_READ_BACK := $(COMPACT_SPARES)/views/check/read_back.status

.PHONY: pnr-compact pnr-compact-place pnr-compact-image check-compact-pins spare-check-compact \
        spare-check-compact-fails signoff-compact views-compact-commit power-compact-window

# Floorplan to placement with the floorplan check on both, the moved
# pin and the narrower core seen to fail, for CI
pnr-compact-place:
	$(MAKE) pnr check-floorplan-fails check-utilization-fails $(COMPACT_SETTINGS)

# Every stage to the spare step and its GDS
pnr-compact:
	$(MAKE) pnr-fix check-floorplan pnr-compact-spares pnr-compact-gds sram-signoff-views $(COMPACT_SETTINGS)

# The routed compact with its spares, and the congestion map of its
# tree stage's global route
COMPACT_IMAGE := $(COMPACT_SPARES)/images/neuro_tile_compact.png

pnr-compact-image:
	@mkdir -p $(dir $(COMPACT_IMAGE)) $(COMPACT_SPARES)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(COMPACT_SPARES)/neuro_tile_compact.def IMAGE_FILE=$(COMPACT_IMAGE) \
	    PNR_LAYOUT=neuro_tile_compact openroad -no_init -exit flow/image.tcl > $(COMPACT_SPARES)/logs/image.log 2>&1 \
	    || { tail -n 20 $(COMPACT_SPARES)/logs/image.log; exit 1; }
	@test -s $(COMPACT_IMAGE) || { echo "$(COMPACT_IMAGE): no picture written"; exit 1; }
	$(MAKE) pnr-congestion-image $(COMPACT_SETTINGS)

COMPACT_SPARE_CHECK := SPARE_CHECK_NEEDS= SPARE_CHECK_DEF=$(COMPACT_SPARES)/neuro_tile_compact.def \
                       SPARE_CHECK_REPORT=$(COMPACT_SPARES)/reports/spare_check.rpt \
                       SPARE_CHECK_DIR=$(COMPACT_DIR)/spare_check 'SPARE_BUDGET_ARG=--budget $$(COMPACT_BUDGET)'

spare-check-compact:
	$(MAKE) spare-check $(COMPACT_SPARE_CHECK) $(COMPACT_SETTINGS)

spare-check-compact-fails:
	$(MAKE) spare-check-fails $(COMPACT_SPARE_CHECK) $(COMPACT_SETTINGS)

# The compared arrangements of the compact (flow/layouts/compared), each
# laid out to the route stage in its own folder, with its half-cycle
# SRAM reads, its channel fill and one table of them all
COMPARED      := $(sort $(basename $(notdir $(wildcard flow/layouts/compared/*.tcl))))
COMPARED_DIR  := build/compared
COMPARED_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                 $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)

.PHONY: compare-compact channel-areas

# Cell area and fill of each channel of a configuration's stage DEF, at
# its placement density: the base's placed DEF for the compact's channel
# table, make channel-areas $(COMPACT_SETTINGS) CHANNEL_STAGE=5_cts for
# the compact's own
CHANNEL_STAGE ?= 4_scan

channel-areas:
	python3 scripts/channel_areas.py --def $(PNR_DIR)/$(CHANNEL_STAGE).def --lef $(COMPARED_LEFS) \
	    --density $$(sed -n 's/^set place_density *//p' $(PNR_LAYOUT_FILE)) \
	    --report $(PNR_DIR)/reports/channel_areas_$(CHANNEL_STAGE).txt

compare-compact: $(foreach name,$(COMPARED),compare-compact-$(name))
	python3 scripts/compare_arrangements.py --out $(COMPARED_DIR)/comparison.txt \
	    $(foreach name,$(COMPARED),$(COMPARED_DIR)/$(name)/pnr)

compare-compact-%: FORCE
	$(MAKE) pnr-route PNR_LAYOUT=compared/$* PNR_DIR=$(COMPARED_DIR)/$*/pnr PNR_SRAM_TIMING=corner \
	    PNR_REPAIR_PERIOD=$(COMPACT_PERIOD)
	$(MAKE) sram-paths PNR_DIR=$(COMPARED_DIR)/$*/pnr PNR_SRAM_TIMING=corner \
	    SRAM_PATHS_DB=$(COMPARED_DIR)/$*/pnr/6_route.odb SRAM_PATHS_SPEF_SLOW=$(COMPARED_DIR)/$*/pnr/6_route.spef \
	    SRAM_PATHS_SPEF_FAST=$(COMPARED_DIR)/$*/pnr/6_route.spef SRAM_PATHS_PERIOD=$(COMPACT_PERIOD) SRAM_PATHS_MODES=func
	python3 scripts/channel_areas.py --def $(COMPARED_DIR)/$*/pnr/5_cts.def --lef $(COMPARED_LEFS) \
	    --density $$(sed -n 's/^set place_density *//p' flow/layouts/compared/$*.tcl) \
	    --report $(COMPARED_DIR)/$*/pnr/reports/channel_areas.txt

# The compact from the sources: every stage, the equivalence of its
# netlist with the RTL, the shift simulation of every chain, the reset
# timing on its database, its spares' reach and the bad-input run, the
# views with their pin check and the base's pin file seen to fail
# against them, their read-back, then the whole sign-off run. The
# read-back misses its 20 ps bound on one hold slack at ss (an open miss,
# see the README); the sign-off run is made all the same, and the target
# fails after it. The four-state reset
# simulation and the two tiles on the ring run on the RTL and the
# synthesized netlist, which are the base's.
signoff-compact: synth pnr-compact
	$(MAKE) equiv EQUIV_NETLIST=$(COMPACT_SPARES)/eco.v $(COMPACT_SETTINGS)
	$(MAKE) scan-shift SCAN_NETLIST=$(COMPACT_SPARES)/eco.v SCAN_REPORT=$(COMPACT_DIR)/pnr/reports/4_scan_chains.rpt \
	    $(COMPACT_SETTINGS)
	$(MAKE) check-reset-timing RESET_TIMING_DB=$(COMPACT_SPARES)/eco.odb \
	    RESET_TIMING_SPEF="$(COMPACT_SPARES)/eco_slow.spef $(COMPACT_SPARES)/eco_fast.spef" \
	    RESET_TIMING_PERIOD=$(COMPACT_PERIOD) RESET_TIMING_LOG=$(COMPACT_SPARES)/reports/check_reset_timing.log \
	    $(COMPACT_SETTINGS)
	$(MAKE) spare-check-compact spare-check-compact-fails
	$(MAKE) views check-views-pins check-views-pins-fails $(COMPACT_VIEWS) $(COMPACT_SETTINGS)
	@if $(MAKE) -k check-views $(COMPACT_VIEWS) $(COMPACT_SETTINGS); then echo passed > $(COMPACT_READ_BACK); \
	else echo failed > $(COMPACT_READ_BACK); echo "signoff-compact: the views' read-back failed, the sign-off run goes on"; fi
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS)
	@grep -qx passed $(COMPACT_READ_BACK) \
	    || { echo "signoff-compact: FAIL, the views' read-back failed, see $(COMPACT_SPARES)/views/check"; exit 1; }

# The committed views' pin file against their abstract, and the base's
# pin file against the same abstract, which must fail
check-compact-pins:
	$(MAKE) check-views-pins check-views-pins-fails PINS_CHECK_DIR=views/compact PINS_CHECK_WRONG=flow/pin_order.txt \
	    $(COMPACT_SETTINGS)

# Power of the compact over the spike window, in its own output folder,
# beside the whole run of its sign-off
power-compact-window:
	signoff run signoff/neuro_tile_compact_window.toml --only power --out build/measure/compact_window

views-compact-commit:
	$(MAKE) views-commit $(COMPACT_VIEWS) $(COMPACT_SETTINGS)
	cp $(COMPACT_SPARES)/reports/spare_cells.tsv views/compact/

# The five configurations from the sources, each with its whole
# sign-off, one after another. Three sign-off runs side by side have
# run out of memory, so runs made by hand go at most two at a time.
signoff-all: signoff signoff-eco signoff-eco95 signoff-lp signoff-compact
