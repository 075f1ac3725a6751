# ------------------------------------------------------------------
# pnr.mk  Layout stages with laypnr, GDS, checks and pictures
# ------------------------------------------------------------------

# The content stamps and the SRAM run-time views come from tools.mk
ifeq ($(origin write_stamp),undefined)
include tools/tools.mk
endif

# ==================================================================
# Settings
# ==================================================================

PNR_DIR        ?= build/pnr
PNR_NETLIST    ?= $(SYNTH_DIR)/neuro_tile.v
PNR_SDC        ?= $(SYNTH_DIR)/neuro_tile.sdc
PNR_SRAM_VIEWS ?= $(VIEWS_DIR)
PNR_THREADS    := 4
PNR_IMAGE      ?= $(PNR_DIR)/images/4_scan.png
PNR_GDS        ?= build/neuro_tile.gds

PNR_VIEWS      := $(foreach macro,$(SRAM_MACROS),$(PNR_SRAM_VIEWS)/$(macro).lef $(PNR_SRAM_VIEWS)/$(macro).lib)
PNR_COMMON     := flow/config.tcl flow/setup.tcl $(PNR_SDC) $(PNR_VIEWS)

export PNR_DIR PNR_NETLIST PNR_SDC PNR_SRAM_VIEWS

.PHONY: pnr pnr-floorplan pnr-pdn pnr-place pnr-scan pnr-image pnr-early \
        pnr-cts pnr-route pnr-fix pnr-gds pnr-route-image check-floorplan check-floorplan-fails \
        check-utilization-fails check-reset-timing check-reset-timing-fails

pnr: pnr-scan check-floorplan

pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-pdn:       $(PNR_DIR)/2_pdn.odb
pnr-place:     $(PNR_DIR)/3_place.odb
pnr-scan:      $(PNR_DIR)/4_scan.odb
pnr-cts:       $(PNR_DIR)/5_cts.odb
pnr-route:     $(PNR_DIR)/6_route.odb
pnr-fix:       $(PNR_DIR)/7_fix.odb
pnr-gds:       $(PNR_GDS)

# ==================================================================
# Stages
# ==================================================================

# $(call pnr_stage,script,stage[,folder]): run one stage script, with
# its log in the folder (default $(PNR_DIR)). Besides its own checks,
# a stage fails where laypnr warns that a constraint matched no object
# or did nothing.
define pnr_stage
	@mkdir -p $(or $(3),$(PNR_DIR))/logs
	laypnr -no_init -threads $(PNR_THREADS) -exit flow/$(1).tcl > $(or $(3),$(PNR_DIR))/logs/$(2).log 2>&1 \
	    || { tail -n 40 $(or $(3),$(PNR_DIR))/logs/$(2).log; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(or $(3),$(PNR_DIR))/logs/$(2).log \
	    || { echo "$(2): a constraint matches nothing"; exit 1; }
endef

PNR_SETTINGS = $(PNR_THREADS) $(shell laypnr --version)

PNR_FLOORPLAN_INPUTS := $(PNR_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pin_order.txt $(PNR_NETLIST)
PNR_PDN_INPUTS       := $(PNR_COMMON) flow/pdn.tcl $(PNR_DIR)/1_floorplan.odb
PNR_PLACE_INPUTS     := $(PNR_COMMON) flow/place.tcl $(PNR_DIR)/2_pdn.odb
PNR_SCAN_INPUTS      := $(PNR_COMMON) flow/scan_stitch.tcl flow/reset_branch.tcl $(PNR_DIR)/3_place.odb
PNR_CTS_INPUTS       := $(PNR_COMMON) flow/cts.tcl flow/reports.tcl flow/reset_branch.tcl tools/hooks/cts_options.tcl $(PNR_DIR)/4_scan.odb
PNR_ROUTE_INPUTS     := $(PNR_COMMON) flow/route.tcl flow/reports.tcl flow/reset_branch.tcl $(PNR_DIR)/5_cts.odb
PNR_FIX_INPUTS       := $(PNR_COMMON) flow/fix.tcl flow/antenna.tcl flow/reports.tcl $(PNR_DIR)/6_route.odb

$(PNR_DIR)/stamps/1_floorplan: $(PNR_FLOORPLAN_INPUTS) FORCE
	$(call write_stamp,$(PNR_FLOORPLAN_INPUTS),$(PNR_SETTINGS))

$(PNR_DIR)/stamps/2_pdn: $(PNR_PDN_INPUTS) FORCE
	$(call write_stamp,$(PNR_PDN_INPUTS),$(PNR_SETTINGS))

$(PNR_DIR)/stamps/3_place: $(PNR_PLACE_INPUTS) FORCE
	$(call write_stamp,$(PNR_PLACE_INPUTS),$(PNR_SETTINGS))

$(PNR_DIR)/stamps/4_scan: $(PNR_SCAN_INPUTS) FORCE
	$(call write_stamp,$(PNR_SCAN_INPUTS),$(PNR_SETTINGS))

$(PNR_DIR)/stamps/5_cts: $(PNR_CTS_INPUTS) FORCE
	$(call write_stamp,$(PNR_CTS_INPUTS),$(PNR_SETTINGS))

$(PNR_DIR)/stamps/6_route: $(PNR_ROUTE_INPUTS) FORCE
	$(call write_stamp,$(PNR_ROUTE_INPUTS),$(PNR_SETTINGS))

$(PNR_DIR)/stamps/7_fix: $(PNR_FIX_INPUTS) FORCE
	$(call write_stamp,$(PNR_FIX_INPUTS),$(PNR_SETTINGS) $(shell openroad -version))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/stamps/1_floorplan
	$(call pnr_stage,floorplan,1_floorplan)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/stamps/2_pdn
	$(call pnr_stage,pdn,2_pdn)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/stamps/3_place
	$(call pnr_stage,place,3_place)

$(PNR_DIR)/4_scan.odb: $(PNR_DIR)/stamps/4_scan
	$(call pnr_stage,scan_stitch,4_scan)

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/stamps/5_cts
	$(call pnr_stage,cts,5_cts)

$(PNR_DIR)/6_route.odb: $(PNR_DIR)/stamps/6_route
	$(call pnr_stage,route,6_route)

# $(call pnr_antenna,stage,options): OpenROAD's antenna check of a
# stage's DEF, the one that sign-off runs. laypnr's check credits a
# driver's diffusion to a gate that only a higher layer joins to it,
# which OpenROAD's does not.
define pnr_antenna
	ANTENNA_DEF=$(PNR_DIR)/$(1).def ANTENNA_LIST=$(PNR_DIR)/reports/$(1)_antenna_near.tsv $(2) \
	    openroad -no_init -exit flow/antenna.tcl > $(PNR_DIR)/logs/$(1)_antenna.log 2>&1
endef

# The fix stage repairs what OpenROAD's check lists near the limits
# of the routed layout, and writes the DEF that sign-off reads. A
# violation left in its result removes the database, so that the
# stage runs again.
$(PNR_DIR)/7_fix.odb: $(PNR_DIR)/stamps/7_fix
	@mkdir -p $(PNR_DIR)/logs
	$(call pnr_antenna,6_route,) || { tail -n 20 $(PNR_DIR)/logs/6_route_antenna.log; exit 1; }
	$(call pnr_stage,fix,7_fix)
	$(call pnr_antenna,7_fix,ANTENNA_STRICT=1) || { tail -n 20 $(PNR_DIR)/logs/7_fix_antenna.log; rm -f $@; exit 1; }
	@grep "^antenna:" $(PNR_DIR)/logs/7_fix_antenna.log

$(PNR_DIR)/neuro_tile.def: $(PNR_DIR)/7_fix.odb

# ==================================================================
# GDS
# ==================================================================

# KLayout streams the routed DEF and puts the layouts of the cells and
# SRAMs in place of their LEF views.
PNR_PLATFORM   := $(FLOW_HOME)/platforms/sky130hd
GDS_TECH       := $(PNR_PLATFORM)/sky130hd.lyt
GDS_LEF        := $(PNR_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PNR_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
                  $(foreach macro,$(SRAM_MACROS),$(PNR_SRAM_VIEWS)/$(macro).lef)
GDS_LAYOUTS    := $(CELL_KIT)/gds/sky130_fd_sc_hd.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(macro).gds)
GDS_INPUTS     := flow/gds.py $(PNR_DIR)/neuro_tile.def $(GDS_TECH) $(GDS_LEF) $(GDS_LAYOUTS)

# $(call stream_gds,def,folder): the GDS of a routed DEF, with the
# run-time technology and the log in the folder
define stream_gds
	@mkdir -p $(2)/logs
	klayout -zz -r flow/gds.py \
	    -rd def_file=$(1) -rd gds_file=$@ -rd work_dir=$(2)/klayout \
	    -rd tech_file=$(GDS_TECH) -rd lef_files="$(GDS_LEF)" -rd cell_gds="$(GDS_LAYOUTS)" \
	    > $(2)/logs/gds.log 2>&1 || { tail -n 20 $(2)/logs/gds.log; exit 1; }
	@! grep -m 5 '^Warning' $(2)/logs/gds.log || { echo "gds: KLayout warned while streaming"; exit 1; }
endef

$(PNR_DIR)/stamps/gds: $(GDS_INPUTS) FORCE
	$(call write_stamp,$(GDS_INPUTS),$(PNR_GDS) $(shell klayout -v))

$(PNR_GDS): $(PNR_DIR)/stamps/gds
	$(call stream_gds,$(PNR_DIR)/neuro_tile.def,$(PNR_DIR))

# ==================================================================
# Checks
# ==================================================================

# The project's floorplan and scan check, on the floorplan and on the
# placed design, in OpenROAD from the DEF copies
check-floorplan: $(PNR_DIR)/4_scan.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(PNR_DIR)/1_floorplan.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_floorplan.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(PNR_DIR)/logs/check_floorplan.log; exit 1; }
	CHECK_STAGE=placed CHECK_DEF=$(PNR_DIR)/4_scan.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_placed.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(PNR_DIR)/logs/check_placed.log; exit 1; }
	@tail -n 1 $(PNR_DIR)/logs/check_floorplan.log $(PNR_DIR)/logs/check_placed.log

# The same check on the placed design with west_valid moved to the
# south edge must fail
check-floorplan-fails: $(PNR_DIR)/4_scan.odb
	@if CHECK_STAGE=placed CHECK_DEF=$(PNR_DIR)/4_scan.def CHECK_MOVE_PIN=west_valid \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_moved_pin.log 2>&1; \
	then echo "check_floorplan.tcl passed a moved pin"; exit 1; \
	else grep -E '^FAIL' $(PNR_DIR)/logs/check_moved_pin.log; fi

# The floorplan on a core 46 um narrower than the fixed one, in a
# folder of its own, must stop on the starting utilization
UTILIZATION_FAILS_DIR  := $(PNR_DIR)/utilization_fails
UTILIZATION_FAILS_CORE := 11.04 10.88 2853.84 2067.20
UTILIZATION_FAILS_LOG  := $(UTILIZATION_FAILS_DIR)/logs/1_floorplan.log

check-utilization-fails: $(PNR_FLOORPLAN_INPUTS)
	@rm -rf $(UTILIZATION_FAILS_DIR) && mkdir -p $(UTILIZATION_FAILS_DIR)/logs
	@if PNR_DIR=$(UTILIZATION_FAILS_DIR) PNR_CORE_AREA="$(UTILIZATION_FAILS_CORE)" \
	    laypnr -no_init -threads $(PNR_THREADS) -exit flow/floorplan.tcl > $(UTILIZATION_FAILS_LOG) 2>&1; \
	then echo "check-utilization-fails: FAIL, the floorplan passed on the core $(UTILIZATION_FAILS_CORE)"; exit 1; fi
	@grep -E 'starting utilization [0-9.]+% misses the target' $(UTILIZATION_FAILS_LOG) \
	    || { echo "check-utilization-fails: FAIL, the floorplan stopped otherwise, log $(UTILIZATION_FAILS_LOG)"; exit 1; }
	@echo "check-utilization-fails: PASS, the floorplan stopped on the core $(UTILIZATION_FAILS_CORE)"

# Constraints and taps of the placed design, before routing
pnr-early: $(PNR_DIR)/4_scan.odb
	signoff run signoff/neuro_tile.toml --early $(PNR_DIR)/4_scan.def --out $(PNR_DIR)/early

# ==================================================================
# Core reset assertion timing
# ==================================================================

# The placed layout by default, with estimated wires and ideal clocks.
# RESET_TIMING_STAGE=7_fix times the routed layout from its SPEF with
# propagated clocks. The rules name no stage database as a
# prerequisite, so that a check never starts the flow, and a missing
# input fails in the script.
RESET_TIMING_STAGE  ?= 4_scan
RESET_TIMING_SPEF   ?= $(if $(filter 4_scan,$(RESET_TIMING_STAGE)),,$(foreach corner,slow fast,$(PNR_DIR)/$(RESET_TIMING_STAGE)_$(corner).spef))
RESET_TIMING_PERIOD ?=
RESET_TIMING_HOLD_UNCERTAINTY ?=
RESET_TIMING_LOG    ?= $(PNR_DIR)/reports/check_reset_timing_$(RESET_TIMING_STAGE).log
RESET_TIMING_LIMIT  := 1800

# With this hold uncertainty the hold check (b) from the second stage
# to the SRAM inputs and mesh outputs must fail.
RESET_FAILS_HOLD    := 5.0
RESET_FAILS_LOG     := $(PNR_DIR)/reports/check_reset_timing_$(RESET_TIMING_STAGE)_hold.log

check-reset-timing:
	@mkdir -p $(dir $(RESET_TIMING_LOG))
	@echo "check-reset-timing: $(PNR_DIR)/$(RESET_TIMING_STAGE).odb $(RESET_TIMING_SPEF)"
	@start=$$(date +%s); \
	RESET_TIMING_DB=$(PNR_DIR)/$(RESET_TIMING_STAGE).odb RESET_TIMING_SPEF="$(RESET_TIMING_SPEF)" \
	    RESET_TIMING_PERIOD=$(RESET_TIMING_PERIOD) RESET_TIMING_HOLD_UNCERTAINTY=$(RESET_TIMING_HOLD_UNCERTAINTY) \
	    timeout $(RESET_TIMING_LIMIT) \
	    laypnr -no_init -threads $(PNR_THREADS) -exit scripts/check_reset_timing.tcl > $(RESET_TIMING_LOG) 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(pass|FAIL|info|reset timing:|Error|\[ERROR|      (reached|no path))' $(RESET_TIMING_LOG); \
	if [ $$status = 0 ] && grep -q '^reset timing: [0-9]* passed, 0 failed$$' $(RESET_TIMING_LOG); then \
	    echo "check-reset-timing: PASS in $$seconds s"; \
	elif [ $$status = 124 ]; then \
	    echo "check-reset-timing: FAIL, time-out after $(RESET_TIMING_LIMIT) s"; exit 1; \
	else \
	    echo "check-reset-timing: FAIL, exit $$status after $$seconds s, log $(RESET_TIMING_LOG)"; exit 1; \
	fi

check-reset-timing-fails:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-timing \
	    RESET_TIMING_HOLD_UNCERTAINTY=$(RESET_FAILS_HOLD) RESET_TIMING_LOG=$(RESET_FAILS_LOG); \
	then echo "check-reset-timing-fails: FAIL, the check passed with a $(RESET_FAILS_HOLD) ns hold uncertainty"; exit 1; fi
	@grep -q '^reset timing: ' $(RESET_FAILS_LOG) \
	    || { echo "check-reset-timing-fails: FAIL, the check did not finish, log $(RESET_FAILS_LOG)"; exit 1; }
	@grep -q '^FAIL  (b) ' $(RESET_FAILS_LOG) \
	    || { echo "check-reset-timing-fails: FAIL, hold to the SRAM inputs and ports (b) did not fail"; exit 1; }
	@echo "check-reset-timing-fails: PASS, hold to the SRAM inputs and ports (b) failed with a $(RESET_FAILS_HOLD) ns hold uncertainty"

# ==================================================================
# Views for chip integration
# ==================================================================

# The abstract and a timing view for each corner, each written by a
# laypnr session of its own. The timing views read the constraints
# without set_driving_cell, which the model would count into every arc.
HANDOFF_DIR   := $(PNR_DIR)/views
HANDOFF_SDC   := $(HANDOFF_DIR)/neuro_tile_views.sdc
HANDOFF_FILES := $(HANDOFF_DIR)/neuro_tile.lef $(HANDOFF_DIR)/neuro_tile_slow.lib $(HANDOFF_DIR)/neuro_tile_fast.lib

.PHONY: views

views: $(HANDOFF_FILES)

$(HANDOFF_SDC): $(PNR_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@.next
	@! grep -q set_driving_cell $@.next || { echo "$@: a set_driving_cell line is left"; exit 1; }
	mv -f $@.next $@

$(HANDOFF_DIR)/neuro_tile.lef: export VIEW := lef
$(HANDOFF_DIR)/neuro_tile.lef: $(PNR_DIR)/7_fix.odb flow/views.tcl
	$(call pnr_stage,views,view_lef)

$(HANDOFF_DIR)/neuro_tile_%.lib: export VIEW = $*
$(HANDOFF_DIR)/neuro_tile_%.lib: export VIEW_SDC = $(HANDOFF_SDC)
$(HANDOFF_DIR)/neuro_tile_%.lib: $(PNR_DIR)/7_fix.odb flow/views.tcl $(HANDOFF_SDC)
	$(call pnr_stage,views,view_$*)

# ==================================================================
# Timing ECO at 79 MHz
# ==================================================================

# The revision is made from the routed base alone, and each round
# changes only what fails at 12.658 ns on the sign-off extraction.
# The base's DEF is kept beside it as the start of the frozen check.
# OpenROAD's antenna check of the result must pass, as for the base.
ECO_DIR        ?= build/eco
ECO_DEF        := $(ECO_DIR)/neuro_tile_eco79.def
ECO_GDS        ?= build/neuro_tile_eco79.gds
ECO_INPUTS     := $(PNR_COMMON) flow/eco.tcl $(PNR_DIR)/7_fix.odb
ECO_GDS_INPUTS := flow/gds.py $(ECO_DEF) $(GDS_TECH) $(GDS_LEF) $(GDS_LAYOUTS)

export ECO_DIR

.PHONY: pnr-eco pnr-eco-gds eco-limit-fails

pnr-eco:     $(ECO_DIR)/eco.odb $(ECO_DIR)/base.def
pnr-eco-gds: $(ECO_GDS)

$(ECO_DIR)/stamps/eco: $(ECO_INPUTS) FORCE
	$(call write_stamp,$(ECO_INPUTS),$(PNR_SETTINGS) $(shell openroad -version))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/stamps/eco
	$(call pnr_stage,eco,eco,$(ECO_DIR))
	ANTENNA_DEF=$(ECO_DEF) ANTENNA_LIST=$(ECO_DIR)/reports/eco_antenna_near.tsv ANTENNA_STRICT=1 \
	    openroad -no_init -exit flow/antenna.tcl > $(ECO_DIR)/logs/eco_antenna.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/logs/eco_antenna.log; rm -f $@; exit 1; }
	@grep "^antenna:" $(ECO_DIR)/logs/eco_antenna.log
	@grep -E "^(round [0-9]+:|eco:)" $(ECO_DIR)/logs/eco.log

$(ECO_DEF): $(ECO_DIR)/eco.odb

$(ECO_DIR)/base.def: $(PNR_DIR)/7_fix.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/neuro_tile.def $@

$(ECO_DIR)/stamps/gds: $(ECO_GDS_INPUTS) FORCE
	$(call write_stamp,$(ECO_GDS_INPUTS),$(ECO_GDS) $(shell klayout -v))

$(ECO_GDS): $(ECO_DIR)/stamps/gds
	$(call stream_gds,$(ECO_DEF),$(ECO_DIR))

# One round at 11.0 ns with a limit of 0.01% of the base's instances
# must stop on the limit, since repair resizes some 80 cells there.
# Like the reset timing checks, the rule names no stage database, and
# a missing one fails in the script.
ECO_FAILS_DIR := build/eco_limit
ECO_FAILS_LOG := $(ECO_FAILS_DIR)/logs/eco.log

eco-limit-fails:
	@mkdir -p $(ECO_FAILS_DIR)/logs
	@if ECO_DIR=$(ECO_FAILS_DIR) ECO_PERIOD=11.0 ECO_CHANGE_LIMIT=0.01 ECO_ROUNDS=1 \
	    laypnr -no_init -threads $(PNR_THREADS) -exit flow/eco.tcl > $(ECO_FAILS_LOG) 2>&1; \
	then echo "eco-limit-fails: FAIL, the round passed a limit of 0.01%"; exit 1; fi
	@grep -m 1 'eco: round 1 would change' $(ECO_FAILS_LOG) \
	    || { tail -n 5 $(ECO_FAILS_LOG); echo "eco-limit-fails: FAIL, the run did not stop on the limit, log $(ECO_FAILS_LOG)"; exit 1; }
	@echo "eco-limit-fails: PASS, the round stopped on the change limit"

# ==================================================================
# Picture
# ==================================================================

$(PNR_IMAGE): $(PNR_DIR)/4_scan.odb flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/4_scan.def IMAGE_FILE=$@ \
	    openroad -no_init -exit flow/image.tcl > $(PNR_DIR)/logs/image.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/image.log; exit 1; }

pnr-image: $(PNR_IMAGE)

$(PNR_DIR)/images/7_fix.png: $(PNR_DIR)/7_fix.odb flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/neuro_tile.def IMAGE_FILE=$@ \
	    openroad -no_init -exit flow/image.tcl > $(PNR_DIR)/logs/route_image.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/route_image.log; exit 1; }

pnr-route-image: $(PNR_DIR)/images/7_fix.png
