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
PNR_NETLIST    ?= $(FROZEN_SYNTH_DIR)/neuro_tile.v
PNR_SDC        ?= $(FROZEN_SYNTH_DIR)/neuro_tile.sdc
PNR_SRAM_VIEWS ?= $(VIEWS_DIR)
PNR_THREADS    := 4
PNR_IMAGE      ?= $(PNR_DIR)/images/4_scan.png
PNR_GDS        ?= build/neuro_tile.gds

# The settings of one configuration: outline, core, starting
# utilization, macro grid, channel shares, pin file and placement
# density. The pin file is the one that the settings name.
PNR_LAYOUT      ?= neuro_tile
PNR_LAYOUT_FILE := flow/layouts/$(PNR_LAYOUT).tcl
PNR_PINS        := $(shell sed -n 's/^set  *pin_order_file  *\([^ ]*\).*/\1/p' $(PNR_LAYOUT_FILE))

PNR_VIEWS      := $(foreach macro,$(SRAM_MACROS),$(foreach suffix,.lef .lib _slow.lib _fast.lib,$(PNR_SRAM_VIEWS)/$(macro)$(suffix)))
PNR_COMMON     := flow/config.tcl $(PNR_LAYOUT_FILE) flow/setup.tcl $(PNR_SDC) $(PNR_VIEWS)

export PNR_DIR PNR_NETLIST PNR_SDC PNR_SRAM_VIEWS PNR_LAYOUT

.PHONY: pnr-congestion-image
.PHONY: pnr pnr-floorplan pnr-pdn pnr-place pnr-scan pnr-image pnr-early \
        pnr-mend pnr-cts pnr-route pnr-fix pnr-gds pnr-route-image check-floorplan check-floorplan-fails \
        check-utilization-fails check-reset-timing check-reset-timing-fails

pnr: pnr-scan check-floorplan

pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-pdn:       $(PNR_DIR)/2_pdn.odb
pnr-place:     $(PNR_DIR)/3_place.odb
pnr-scan:      $(PNR_DIR)/4_scan.odb
pnr-mend:      $(PNR_DIR)/4_mend.odb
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

# A derivative repairs at its own period and times the SRAMs on their
# corner views, and its stamps say so
PNR_SRAM_TIMING   ?= typical
PNR_REPAIR_PERIOD ?=
PNR_RESET_TREE_BOUND ?=
export PNR_REPAIR_PERIOD PNR_RESET_TREE_BOUND

PNR_SETTINGS = layout $(PNR_LAYOUT) $(PNR_THREADS) $(shell laypnr --version)$(if $(PNR_REPAIR_PERIOD), period $(PNR_REPAIR_PERIOD))$(if $(PNR_RESET_TREE_BOUND), reset bound $(PNR_RESET_TREE_BOUND))$(if $(filter-out typical,$(PNR_SRAM_TIMING)), sram views $(PNR_SRAM_TIMING))

PNR_FLOORPLAN_INPUTS := $(PNR_COMMON) flow/floorplan.tcl flow/scan_swap.tcl $(PNR_PINS) $(PNR_NETLIST)
PNR_PDN_INPUTS       := $(PNR_COMMON) flow/pdn.tcl $(PNR_DIR)/1_floorplan.odb
PNR_PLACE_INPUTS     := $(PNR_COMMON) flow/place.tcl $(PNR_DIR)/2_pdn.odb
PNR_SCAN_INPUTS      := $(PNR_COMMON) flow/scan_stitch.tcl $(PNR_DIR)/3_place.odb
PNR_CTS_INPUTS       := $(PNR_COMMON) flow/cts.tcl flow/reports.tcl flow/reset_tree.tcl tools/hooks/cts_options.tcl $(PNR_DIR)/4_scan.odb
PNR_ROUTE_INPUTS     := $(PNR_COMMON) flow/route.tcl flow/reports.tcl $(PNR_DIR)/5_cts.odb
PNR_FIX_INPUTS       := $(PNR_COMMON) flow/fix.tcl flow/antenna.tcl flow/reports.tcl flow/ring_reset.tcl $(PNR_DIR)/6_route.odb
PNR_MEND_INPUTS      := $(PNR_COMMON) flow/mend_placed.tcl flow/ring_reset.tcl $(PNR_DIR)/4_scan.odb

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

$(PNR_DIR)/stamps/4_mend: $(PNR_MEND_INPUTS) FORCE
	$(call write_stamp,$(PNR_MEND_INPUTS),$(PNR_SETTINGS))

# The stages of the frozen base time the SRAMs on their typical view
BASE_STAGES := $(foreach stage,1_floorplan 2_pdn 3_place 4_scan 4_mend 5_cts 6_route 7_fix,$(PNR_DIR)/$(stage).odb)
$(BASE_STAGES): export PNR_SRAM_TIMING := $(PNR_SRAM_TIMING)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/stamps/1_floorplan
	$(call pnr_stage,floorplan,1_floorplan)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/stamps/2_pdn
	$(call pnr_stage,pdn,2_pdn)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/stamps/3_place
	$(call pnr_stage,place,3_place)

$(PNR_DIR)/4_scan.odb: $(PNR_DIR)/stamps/4_scan
	$(call pnr_stage,scan_stitch,4_scan)

# The placed layout with the ring reset mend, for the checks against rtl/
$(PNR_DIR)/4_mend.odb: $(PNR_DIR)/stamps/4_mend
	$(call pnr_stage,mend_placed,4_mend)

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

# The floorplan on a core 46 um narrower than the configuration's, in
# a folder of its own, must stop on the starting utilization
UTILIZATION_FAILS_DIR  := $(PNR_DIR)/utilization_fails
UTILIZATION_FAILS_CORE := $(shell awk '/^set core_area/ { gsub(/[{}]/, ""); printf "%.2f %.2f %.2f %.2f", $$3, $$4, $$5 - 46, $$6 }' $(PNR_LAYOUT_FILE))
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
pnr-early: $(PNR_DIR)/4_scan.odb $(SRAM_SIGNOFF_VIEWS)
	signoff run signoff/neuro_tile.toml --early $(PNR_DIR)/4_scan.def --out $(PNR_DIR)/early

# ==================================================================
# Reset assertion timing
# ==================================================================

# The placed layout with the ring reset mend by default, with estimated
# wires and ideal clocks.
# RESET_TIMING_STAGE=7_fix times the routed layout from its SPEF with
# propagated clocks. An ECO's database is given by RESET_TIMING_DB,
# with its SPEF and period. The rules name no stage database as a
# prerequisite, so that a check never starts the flow, and a missing
# input fails in the script.
RESET_TIMING_STAGE  ?= 4_mend
RESET_TIMING_DB     ?= $(PNR_DIR)/$(RESET_TIMING_STAGE).odb
RESET_TIMING_SPEF   ?= $(if $(filter 4_%,$(RESET_TIMING_STAGE)),,$(foreach corner,slow fast,$(PNR_DIR)/$(RESET_TIMING_STAGE)_$(corner).spef))
RESET_TIMING_PERIOD ?=
RESET_TIMING_HOLD_UNCERTAINTY ?=
RESET_TIMING_SETUP_UNCERTAINTY ?=
RESET_TIMING_GATES  ?= 0
RESET_TIMING_LOG    ?= $(PNR_DIR)/reports/check_reset_timing_$(RESET_TIMING_STAGE).log
RESET_TIMING_LIMIT  := 1800

# With these uncertainties the checks from the second stages, hold (b)
# to the SRAM inputs and ports and (e) to the ring ports and setup (f) to
# the ring ports, must fail, and on the placed layout without the ring
# reset mend, ring_rst_n reaching past its first stage (d) must fail.
RESET_FAILS_HOLD    := 5.0
RESET_FAILS_SETUP   := 30.0
RESET_FAILS_LOG     := $(PNR_DIR)/reports/check_reset_timing_$(RESET_TIMING_STAGE)_hold.log
RESET_UNMENDED_LOG  := $(PNR_DIR)/reports/check_reset_timing_4_scan_unmended.log

check-reset-timing:
	@mkdir -p $(dir $(RESET_TIMING_LOG))
	@echo "check-reset-timing: $(RESET_TIMING_DB) $(RESET_TIMING_SPEF)"
	@start=$$(date +%s); \
	RESET_TIMING_DB=$(RESET_TIMING_DB) RESET_TIMING_SPEF="$(RESET_TIMING_SPEF)" \
	    RESET_TIMING_PERIOD=$(RESET_TIMING_PERIOD) RESET_TIMING_HOLD_UNCERTAINTY=$(RESET_TIMING_HOLD_UNCERTAINTY) \
	    RESET_TIMING_SETUP_UNCERTAINTY=$(RESET_TIMING_SETUP_UNCERTAINTY) \
	    RESET_TIMING_GATES=$(RESET_TIMING_GATES) timeout $(RESET_TIMING_LIMIT) \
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
	    RESET_TIMING_HOLD_UNCERTAINTY=$(RESET_FAILS_HOLD) RESET_TIMING_SETUP_UNCERTAINTY=$(RESET_FAILS_SETUP) \
	    RESET_TIMING_LOG=$(RESET_FAILS_LOG); \
	then echo "check-reset-timing-fails: FAIL, the check passed with $(RESET_FAILS_HOLD) ns hold and $(RESET_FAILS_SETUP) ns setup uncertainty"; exit 1; fi
	@grep -q '^reset timing: ' $(RESET_FAILS_LOG) \
	    || { echo "check-reset-timing-fails: FAIL, the check did not finish, log $(RESET_FAILS_LOG)"; exit 1; }
	@for item in b e f; do grep -q "^FAIL  ($$item) " $(RESET_FAILS_LOG) \
	    || { echo "check-reset-timing-fails: FAIL, item ($$item) did not fail with the uncertainties"; exit 1; }; done
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-timing \
	    RESET_TIMING_DB=$(PNR_DIR)/4_scan.odb RESET_TIMING_SPEF= RESET_TIMING_LOG=$(RESET_UNMENDED_LOG); \
	then echo "check-reset-timing-fails: FAIL, the check passed on the placed layout without the mend"; exit 1; fi
	@grep -q '^reset timing: ' $(RESET_UNMENDED_LOG) \
	    || { echo "check-reset-timing-fails: FAIL, the check did not finish, log $(RESET_UNMENDED_LOG)"; exit 1; }
	@grep -q '^FAIL  (d) ' $(RESET_UNMENDED_LOG) \
	    || { echo "check-reset-timing-fails: FAIL, ring_rst_n past its first stage (d) did not fail without the mend"; exit 1; }
	@echo "check-reset-timing-fails: PASS, (b), (e) and (f) failed with $(RESET_FAILS_HOLD) ns hold and $(RESET_FAILS_SETUP) ns setup uncertainty, and (d) without the ring reset mend"

# ==================================================================
# Cell origins
# ==================================================================

# Routed cells counted by the step that added them, with the nets
# that the larger classes serve. The step lists come from the tree and
# routing stages; without them the names alone tell the class.
PNR_ORIGINS := $(PNR_DIR)/reports/8_cell_origins.rpt

.PHONY: pnr-origins

pnr-origins: $(PNR_ORIGINS)

$(PNR_ORIGINS): $(PNR_DIR)/7_fix.odb flow/cell_origins.tcl
	$(call pnr_stage,cell_origins,8_cell_origins)
	@head -n 30 $@

# ==================================================================
# Views for chip integration
# ==================================================================

# The views of one revision come from its routed database, the SPEF
# that its fix stage extracted at the slow and fast corners, and its
# clk period. The ECO revision takes the same rules, with its own
# folders, for example
#   make views HANDOFF_DB=build/eco/7_fix.odb HANDOFF_SPEF_SLOW=build/eco/7_fix_slow.spef \
#       HANDOFF_SPEF_FAST=build/eco/7_fix_fast.spef HANDOFF_PERIOD=12.658 \
#       HANDOFF_DIR=build/eco/views HANDOFF_COMMIT_DIR=views/eco
# The rules name no stage database as a prerequisite, so that views
# never start the flow. A stamp of their inputs remakes them.
HANDOFF_DB         ?= $(PNR_DIR)/7_fix.odb
HANDOFF_SPEF_SLOW  ?= $(PNR_DIR)/7_fix_slow.spef
HANDOFF_SPEF_FAST  ?= $(PNR_DIR)/7_fix_fast.spef
HANDOFF_PERIOD     ?= 13.157
HANDOFF_DIR        ?= $(PNR_DIR)/views
HANDOFF_COMMIT_DIR ?= views/base

HANDOFF_PINS    := $(PNR_PINS)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift

HANDOFF_TEXT    := $(HANDOFF_DIR)/neuro_tile.lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/neuro_tile_$(corner).lib) \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/neuro_tile_$(mode).sdc) \
                   $(HANDOFF_DIR)/neuro_tile_pins.txt
HANDOFF_SPEF    := $(foreach rc,max nom min,$(HANDOFF_DIR)/neuro_tile_rc_$(rc).spef)
HANDOFF_LARGE   := $(HANDOFF_DIR)/neuro_tile.v $(HANDOFF_DIR)/neuro_tile_pg.v $(HANDOFF_SPEF)

HANDOFF_STAMP   := $(HANDOFF_DIR)/work/inputs.stamp
HANDOFF_SDC     := $(HANDOFF_DIR)/work/no_driving_cell.sdc
HANDOFF_INPUTS   = $(HANDOFF_DB) $(HANDOFF_SPEF_SLOW) $(HANDOFF_SPEF_FAST) $(PNR_COMMON) flow/views.tcl $(HANDOFF_PINS)

.PHONY: views views-commit check-views check-views-fails

views: $(HANDOFF_TEXT) $(HANDOFF_LARGE)

# A missing input stops here, because sha256sum's error would be lost
# in the stamp's pipe.
$(HANDOFF_STAMP): FORCE
	@for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "views: $$file is missing"; exit 1; }; done
	$(call write_stamp,$(HANDOFF_INPUTS),$(HANDOFF_PERIOD) $(PNR_THREADS) $(shell laypnr --version))

# $(call handoff_session,view): one laypnr session of views.tcl
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/logs
	VIEW=$(1) VIEWS_DB=$(HANDOFF_DB) VIEWS_DIR=$(HANDOFF_DIR) VIEWS_PERIOD=$(HANDOFF_PERIOD) VIEWS_SDC=$(HANDOFF_SDC) \
	    laypnr -no_init -threads $(PNR_THREADS) -exit flow/views.tcl > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(HANDOFF_DIR)/logs/$(1).log \
	    || { echo "views $(1): a constraint matches nothing"; exit 1; }
endef

# $(call handoff_header,file,source,comment start,comment end): the
# generated-file line goes first, in place of laypnr's own stamp, so
# that no committed view names the tool.
define handoff_header
	@{ echo '$(3) Generated by make views from $(2), do not edit$(4)'; grep -v 'generated-by: laypnr' $(1); } > $(1).next
	@! grep -n -m 3 laypnr $(1).next || { echo "$(1): the view still names laypnr"; rm -f $(1) $(1).next; exit 1; }
	@mv -f $(1).next $(1)
endef

# The timing views read the constraints without set_driving_cell,
# which the model would count into every arc.
$(HANDOFF_SDC): $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(PNR_SDC) > $@.next
	@! grep -q set_driving_cell $@.next || { echo "$@: a set_driving_cell line is left"; exit 1; }
	mv -f $@.next $@

$(HANDOFF_DIR)/neuro_tile.lef: $(HANDOFF_STAMP)
	$(call handoff_session,lef)
	$(call handoff_header,$@,$(HANDOFF_DB),#,)

$(HANDOFF_DIR)/neuro_tile.v: $(HANDOFF_STAMP)
	$(call handoff_session,netlist)

$(HANDOFF_DIR)/neuro_tile_pg.v: $(HANDOFF_DIR)/neuro_tile.v
	@test -f $@

# Max and min RC are the fix stage's extraction, typical RC is
# extracted here with the same rules.
$(HANDOFF_DIR)/neuro_tile_rc_max.spef: $(HANDOFF_STAMP)
	cp $(HANDOFF_SPEF_SLOW) $@

$(HANDOFF_DIR)/neuro_tile_rc_min.spef: $(HANDOFF_STAMP)
	cp $(HANDOFF_SPEF_FAST) $@

$(HANDOFF_DIR)/neuro_tile_rc_nom.spef: $(HANDOFF_STAMP)
	$(call handoff_session,spef)

$(HANDOFF_DIR)/neuro_tile_%.lib: $(HANDOFF_STAMP) $(HANDOFF_SDC)
	$(call handoff_session,$*)
	$(call handoff_header,$@,$(HANDOFF_DB),/*, */)

$(HANDOFF_DIR)/neuro_tile_ss_100C_1v60.lib: $(HANDOFF_DIR)/neuro_tile_rc_max.spef
$(HANDOFF_DIR)/neuro_tile_tt_025C_1v80.lib: $(HANDOFF_DIR)/neuro_tile_rc_nom.spef
$(HANDOFF_DIR)/neuro_tile_ff_n40C_1v95.lib: $(HANDOFF_DIR)/neuro_tile_rc_min.spef

$(HANDOFF_DIR)/neuro_tile_%.sdc: $(HANDOFF_STAMP) $(HANDOFF_SPEF)
	$(call handoff_session,sdc_$*)
	$(call handoff_header,$@,$(HANDOFF_DB),#,)

$(HANDOFF_DIR)/neuro_tile_pins.txt: $(HANDOFF_STAMP)
	@test -n "$(HANDOFF_PINS)" || { echo "views: $(PNR_LAYOUT_FILE) names no pin_order_file"; exit 1; }
	cp $(HANDOFF_PINS) $@
	$(call handoff_header,$@,$(HANDOFF_PINS),#,)

# The small text views are committed, the netlists and SPEF are not
views-commit: $(HANDOFF_TEXT)
	@mkdir -p $(HANDOFF_COMMIT_DIR)
	cp $(HANDOFF_TEXT) $(HANDOFF_COMMIT_DIR)/

# ==================================================================
# Read-back of the views
# ==================================================================

# A top that holds only the tile is timed in OpenROAD from the tile's
# Liberty and LEF, and the tile alone is timed flat in sta from the
# views' netlist and SPEF, at each corner. The rules name no
# prerequisite, so that a missing view fails the check.
HANDOFF_CHECK_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
HANDOFF_CHECK_DIR     ?= $(HANDOFF_DIR)/check
HANDOFF_CHECK_LIB     ?=
HANDOFF_CHECK_TAG     ?=
# Slacks read back within 6 ps of flat timing at ss and 2 ps at ff,
# and a fast view on the slow SPEF was 76 to 182 ps off.
HANDOFF_TOLERANCE     ?= 0.020

# SRAM Liberty of a corner: slow at ss, fast at ff, typical at tt
sram_liberty_at = $(foreach macro,$(SRAM_MACROS),$(PNR_SRAM_VIEWS)/$(macro)$(if $(filter ss%,$(1)),_slow,$(if $(filter ff%,$(1)),_fast)).lib)

check-views: $(foreach corner,$(HANDOFF_CHECK_CORNERS),check-views-$(corner))

# Flat timing first, then the top, which compares each port group with
# the flat result
check-views-%: FORCE
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@CHECK_CORNER=$* CHECK_VIEWS=$(HANDOFF_DIR) CHECK_PERIOD=$(HANDOFF_PERIOD) \
	    CHECK_CELL_LIBERTY=$(CELL_KIT)/lib/sky130_fd_sc_hd__$*.lib CHECK_SRAM_LIBERTY="$(call sram_liberty_at,$*)" \
	    CHECK_RESULT=$(HANDOFF_CHECK_DIR)/flat_$*.txt \
	    timeout 900 sta -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/check_views_flat.tcl \
	    > $(HANDOFF_CHECK_DIR)/flat_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_CHECK_DIR)/flat_$*.log; echo "check-views $*: FAIL, flat timing stopped"; exit 1; }
	@log=$(HANDOFF_CHECK_DIR)/top_$*$(HANDOFF_CHECK_TAG).log; \
	CHECK_CORNER=$* CHECK_VIEWS=$(HANDOFF_DIR) CHECK_PERIOD=$(HANDOFF_PERIOD) \
	    CHECK_CELL_LIBERTY=$(CELL_KIT)/lib/sky130_fd_sc_hd__$*.lib CHECK_TECH_LEF=$(PNR_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	    CHECK_LIBERTY=$(or $(HANDOFF_CHECK_LIB),$(HANDOFF_DIR)/neuro_tile_$*.lib) \
	    CHECK_RESULT=$(HANDOFF_CHECK_DIR)/flat_$*.txt CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
	    timeout 300 openroad -no_init -threads $(PNR_THREADS) -exit scripts/check_views_top.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(pass|FAIL|Error|\[ERROR)' $$log; \
	if [ $$status = 0 ] && grep -q '^views $*: [0-9]* passed, 0 failed$$' $$log; then \
	    grep '^views $*: ' $$log; \
	else \
	    echo "check-views $*: FAIL, exit $$status, log $$log"; exit 1; \
	fi

# A fast view written on the slow corner's SPEF, which the check must
# fail
HANDOFF_BAD_LIB := $(HANDOFF_CHECK_DIR)/slow_rc_ff_n40C_1v95.lib
HANDOFF_BAD_LOG := $(HANDOFF_CHECK_DIR)/top_ff_n40C_1v95_slow_rc.log

$(HANDOFF_BAD_LIB): $(HANDOFF_STAMP) $(HANDOFF_SDC) tests/handoff/slow_rc_view.tcl
	@mkdir -p $(@D)
	VIEWS_DB=$(HANDOFF_DB) VIEWS_DIR=$(HANDOFF_DIR) VIEWS_PERIOD=$(HANDOFF_PERIOD) VIEWS_SDC=$(HANDOFF_SDC) VIEWS_LIB=$@ \
	    laypnr -no_init -threads $(PNR_THREADS) -exit tests/handoff/slow_rc_view.tcl > $(HANDOFF_CHECK_DIR)/slow_rc_view.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_CHECK_DIR)/slow_rc_view.log; exit 1; }

# The views' pin order file against the views' abstract: every signal
# pin on the file's edge, layer and position. PINS_CHECK_DIR may name
# committed views. The same check with another configuration's pin
# file (PINS_CHECK_WRONG) must fail.
PINS_CHECK_DIR   ?= $(HANDOFF_DIR)
PINS_CHECK_WRONG ?= flow/pin_order.txt
PINS_CHECK_LOG   := $(CHECKS_DIR)/views_pins_wrong.log

.PHONY: check-views-pins check-views-pins-fails

check-views-pins:
	python3 scripts/check_views_pins.py --lef $(PINS_CHECK_DIR)/neuro_tile.lef --pins $(PINS_CHECK_DIR)/neuro_tile_pins.txt

check-views-pins-fails:
	@mkdir -p $(dir $(PINS_CHECK_LOG))
	@if python3 scripts/check_views_pins.py --lef $(PINS_CHECK_DIR)/neuro_tile.lef --pins $(PINS_CHECK_WRONG) \
	    > $(PINS_CHECK_LOG) 2>&1; \
	then echo "check-views-pins-fails: FAIL, the check passed $(PINS_CHECK_WRONG) against $(PINS_CHECK_DIR)/neuro_tile.lef"; exit 1; fi
	@grep -E '^check_views_pins: FAIL, .* [1-9][0-9]* mismatches$$' $(PINS_CHECK_LOG) \
	    || { tail -n 5 $(PINS_CHECK_LOG); echo "check-views-pins-fails: FAIL, the check stopped otherwise"; exit 1; }
	@echo "check-views-pins-fails: PASS, the check failed $(PINS_CHECK_WRONG) against $(PINS_CHECK_DIR)/neuro_tile.lef"

check-views-fails: $(HANDOFF_BAD_LIB)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views HANDOFF_CHECK_CORNERS=ff_n40C_1v95 \
	    HANDOFF_CHECK_LIB=$(HANDOFF_BAD_LIB) HANDOFF_CHECK_TAG=_slow_rc; \
	then echo "check-views-fails: FAIL, the check passed a fast view on the slow SPEF"; exit 1; fi
	@grep -q '^views ff_n40C_1v95: [0-9]* passed, [1-9][0-9]* failed$$' $(HANDOFF_BAD_LOG) \
	    || { echo "check-views-fails: FAIL, the check did not finish, log $(HANDOFF_BAD_LOG)"; exit 1; }
	@echo "check-views-fails: PASS, the check failed the fast view on the slow SPEF"

# ==================================================================
# Timing ECOs: the 79 MHz revision and the 95 MHz grade
# ==================================================================

# Each configuration is made from the routed base alone, and each round
# changes only what fails at its period on the sign-off extraction.
# The base's DEF is kept beside it as the start of the frozen check.
# OpenROAD's antenna check of the result must pass, as for the base.
ECO_DIR        ?= build/eco
ECO_DEF        := $(ECO_DIR)/neuro_tile_eco79.def
ECO_GDS        ?= build/neuro_tile_eco79.gds
ECO95_DIR      ?= build/eco95
ECO95_DEF      := $(ECO95_DIR)/neuro_tile_eco95.def
ECO95_GDS      ?= build/neuro_tile_eco95.gds
ECO_INPUTS     := $(PNR_COMMON) flow/eco.tcl flow/extraction.tcl flow/reports.tcl $(PNR_DIR)/7_fix.odb

# Spare clusters of the revision, planned on the base's DEF and its
# global route over the whole core with the base's adjustments
SPARE_PLAN    := $(ECO_DIR)/spare_plan.tsv
SPARE_EDGES   := $(PNR_DIR)/reports/congestion_core_edges.tsv
SPARE_LIMIT   := 300
SPARE_CHANNEL := 150

$(SPARE_EDGES): $(PNR_DIR)/7_fix.odb scripts/congestion_edges.tcl scripts/route_again.tcl flow/config.tcl $(PNR_LAYOUT_FILE)
	@mkdir -p $(@D)
	CONGESTION_DB=$(PNR_DIR)/7_fix.odb CONGESTION_TABLE=$@ CONGESTION_RING=0 \
	CONGESTION_AREA="$$(sed -n 's/^set core_area *{\(.*\)}/\1/p' $(PNR_LAYOUT_FILE))" \
	    laypnr -no_init -threads $(PNR_THREADS) -exit scripts/congestion_edges.tcl > $(basename $@).log 2>&1 \
	    || { tail -n 20 $(basename $@).log; rm -f $@; exit 1; }

$(SPARE_PLAN): $(PNR_DIR)/neuro_tile.def $(SPARE_EDGES) scripts/spare_plan.py
	@mkdir -p $(ECO_DIR)/reports
	python3 scripts/spare_plan.py plan --def $(PNR_DIR)/neuro_tile.def --edges $(SPARE_EDGES) \
	    --limit $(SPARE_LIMIT) --channel-limit $(SPARE_CHANNEL) --plan $@ --report $(ECO_DIR)/reports/spare_plan.rpt \
	    || { rm -f $@; exit 1; }

.PHONY: pnr-eco pnr-eco-gds pnr-eco95 pnr-eco95-gds eco-limit-fails spare-plan

pnr-eco:       $(ECO_DIR)/eco.odb $(ECO_DIR)/base.def
pnr-eco-gds:   $(ECO_GDS)
pnr-eco95:     $(ECO95_DIR)/eco.odb $(ECO95_DIR)/base.def
pnr-eco95-gds: $(ECO95_GDS)

# $(call eco_rules,name,folder,period,gds,inputs,settings): the stage,
# its DEF, the base's DEF beside it and the GDS of one configuration,
# with the further inputs and settings of that configuration
define eco_rules
$(2)/stamps/eco: $$(ECO_INPUTS) $(5) FORCE
	$$(call write_stamp,$$(ECO_INPUTS) $(5),$$(PNR_SETTINGS) $(1) $(3) $$(shell openroad -version))

$(2)/eco.odb: $(2)/stamps/eco
	@mkdir -p $(2)/logs
	ECO_NAME=$(1) ECO_DIR=$(2) ECO_PERIOD=$(3) $(6) \
	    laypnr -no_init -threads $$(PNR_THREADS) -exit flow/eco.tcl > $(2)/logs/eco.log 2>&1 \
	    || { tail -n 40 $(2)/logs/eco.log; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(2)/logs/eco.log \
	    || { echo "$(1): a constraint matches nothing"; exit 1; }
	ANTENNA_DEF=$(2)/neuro_tile_$(1).def ANTENNA_LIST=$(2)/reports/eco_antenna_near.tsv ANTENNA_STRICT=1 \
	    openroad -no_init -exit flow/antenna.tcl > $(2)/logs/eco_antenna.log 2>&1 \
	    || { tail -n 20 $(2)/logs/eco_antenna.log; rm -f $$@; exit 1; }
	@grep "^antenna:" $(2)/logs/eco_antenna.log
	@grep -E "^(round [0-9]+:|eco:)" $(2)/logs/eco.log

$(2)/neuro_tile_$(1).def: $(2)/eco.odb

$(2)/base.def: $$(PNR_DIR)/7_fix.odb
	@mkdir -p $$(@D)
	cp $$(PNR_DIR)/neuro_tile.def $$@

$(2)/stamps/gds: flow/gds.py $(2)/neuro_tile_$(1).def $$(GDS_TECH) $$(GDS_LEF) $$(GDS_LAYOUTS) FORCE
	$$(call write_stamp,flow/gds.py $(2)/neuro_tile_$(1).def $$(GDS_TECH) $$(GDS_LEF) $$(GDS_LAYOUTS),$(4) $$(shell klayout -v))

$(4): $(2)/stamps/gds
	$$(call stream_gds,$(2)/neuro_tile_$(1).def,$(2))
endef

$(eval $(call eco_rules,eco79,$(ECO_DIR),12.658,$(ECO_GDS),flow/spares.tcl $(SPARE_PLAN),ECO_SPARE_PLAN=$(SPARE_PLAN)))
$(eval $(call eco_rules,eco95,$(ECO95_DIR),10.526,$(ECO95_GDS)))

# The compact derivative's spare step: the ECO stage on its own routed
# database at 12.658 ns, with clusters planned on its own DEF and core
# route, at most 2% of its instances other than taps, fill and decap.
# Its make calls carry the compact's settings (PNR_LAYOUT and PNR_DIR),
# and the plan stops on any other layout.
COMPACT_SPARE_DIR  ?= build/compact/spares
COMPACT_SPARE_PLAN := $(COMPACT_SPARE_DIR)/spare_plan.tsv
COMPACT_DEF        := $(COMPACT_SPARE_DIR)/neuro_tile_compact.def
COMPACT_GDS        ?= build/neuro_tile_compact.gds
COMPACT_BUDGET      = $(shell awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
                          inside && /^ *- / && $$3 !~ /tapvpwrvgnd|fill_|decap_/ { count++ } \
                          END { print int(count * 0.02) }' $(PNR_DIR)/neuro_tile.def)

$(COMPACT_SPARE_PLAN): $(PNR_DIR)/neuro_tile.def $(SPARE_EDGES) scripts/spare_plan.py
	@test "$(PNR_LAYOUT)" = neuro_tile_compact || { echo "compact spare plan: PNR_LAYOUT is $(PNR_LAYOUT)"; exit 1; }
	@mkdir -p $(COMPACT_SPARE_DIR)/reports
	python3 scripts/spare_plan.py plan --def $(PNR_DIR)/neuro_tile.def --edges $(SPARE_EDGES) \
	    --limit $(SPARE_LIMIT) --channel-limit $(SPARE_CHANNEL) --budget $(COMPACT_BUDGET) \
	    --plan $@ --report $(COMPACT_SPARE_DIR)/reports/spare_plan.rpt || { rm -f $@; exit 1; }

$(eval $(call eco_rules,compact,$(COMPACT_SPARE_DIR),12.658,$(COMPACT_GDS),flow/spares.tcl $(COMPACT_SPARE_PLAN),ECO_SPARE_PLAN=$(COMPACT_SPARE_PLAN)))

.PHONY: pnr-compact-spares pnr-compact-gds

pnr-compact-spares: $(COMPACT_SPARE_DIR)/eco.odb
pnr-compact-gds:    $(COMPACT_GDS)

# One round at 10.5 ns with a limit of 0.01% of the base's instances
# must stop on the limit, since repair makes more than 4 changes there
# on the frozen base.
# Like the reset timing checks, the rule names no stage database, and
# a missing one fails in the script.
ECO_FAILS_DIR := build/eco_limit
ECO_FAILS_LOG := $(ECO_FAILS_DIR)/logs/eco.log

eco-limit-fails:
	@mkdir -p $(ECO_FAILS_DIR)/logs
	@if ECO_DIR=$(ECO_FAILS_DIR) ECO_PERIOD=10.5 ECO_CHANGE_LIMIT=0.01 ECO_ROUNDS=1 \
	    laypnr -no_init -threads $(PNR_THREADS) -exit flow/eco.tcl > $(ECO_FAILS_LOG) 2>&1; \
	then echo "eco-limit-fails: FAIL, the round passed a limit of 0.01%"; exit 1; fi
	@grep -m 1 'eco: round 1 would change' $(ECO_FAILS_LOG) \
	    || { tail -n 5 $(ECO_FAILS_LOG); echo "eco-limit-fails: FAIL, the run did not stop on the limit, log $(ECO_FAILS_LOG)"; exit 1; }
	@echo "eco-limit-fails: PASS, the round stopped on the change limit"

# A trial of the stage's repair path on the frozen base, at a period
# where timing fails: the round's repair, legalization, incremental
# routing and antenna check, with the full change limit. It is not the
# revision; its database, change list and summary stay in their folder.
# Like eco-limit-fails, the rule names no stage database, and a missing
# one fails in the script.
ECO_TRIAL_DIR    := build/eco_trial
ECO_TRIAL_PERIOD := 10.5
ECO_TRIAL_LOG    := $(ECO_TRIAL_DIR)/logs/eco.log

.PHONY: eco-trial

eco-trial:
	@mkdir -p $(ECO_TRIAL_DIR)/logs
	ECO_DIR=$(ECO_TRIAL_DIR) ECO_PERIOD=$(ECO_TRIAL_PERIOD) \
	    laypnr -no_init -threads $(PNR_THREADS) -exit flow/eco.tcl > $(ECO_TRIAL_LOG) 2>&1 \
	    || { tail -n 20 $(ECO_TRIAL_LOG); exit 1; }
	ANTENNA_DEF=$(ECO_TRIAL_DIR)/neuro_tile_eco79.def ANTENNA_LIST=$(ECO_TRIAL_DIR)/reports/eco_antenna_near.tsv ANTENNA_STRICT=1 \
	    openroad -no_init -exit flow/antenna.tcl > $(ECO_TRIAL_DIR)/logs/eco_antenna.log 2>&1 \
	    || { tail -n 20 $(ECO_TRIAL_DIR)/logs/eco_antenna.log; exit 1; }
	@grep "^antenna:" $(ECO_TRIAL_DIR)/logs/eco_antenna.log
	@grep -E "^(round [0-9]+:|eco:)" $(ECO_TRIAL_LOG)
	@cat $(ECO_TRIAL_DIR)/reports/eco_summary.rpt

# ==================================================================
# Metal-only trial on the revision
# ==================================================================

# The patched copy's change made on the revision's routed database with
# its spares and wiring alone. The cut points are found in the
# revision's netlist against the equivalence reference of the frozen
# RTL. Sign-off judges the trial in a folder of its own.
TRIAL_METAL_DIR  := build/eco_metal
TRIAL_CUTS       := $(TRIAL_METAL_DIR)/trial_cut_points.tsv
TRIAL_DEF        := $(TRIAL_METAL_DIR)/neuro_tile_eco79_trial.def
TRIAL_GDS        := build/neuro_tile_eco79_trial.gds
TRIAL_METAL_INPUTS := $(PNR_COMMON) flow/eco_metal.tcl flow/extraction.tcl $(ECO_DIR)/eco.odb $(ECO_DIR)/reports/spare_cells.tsv $(TRIAL_CUTS)

.PHONY: eco-metal-trial eco-metal-layout

$(TRIAL_CUTS): $(ECO_DIR)/eco.odb $(REFERENCE_DIR)/neuro_tile.ref.v scripts/trial_cut_points.py
	@mkdir -p $(@D)
	python3 scripts/trial_cut_points.py --layout $(ECO_DIR)/eco.v --reference $(REFERENCE_DIR)/neuro_tile.ref.v \
	    --out $(TRIAL_METAL_DIR) > $(TRIAL_METAL_DIR)/trial_cut_points.log 2>&1 \
	    || { tail -n 20 $(TRIAL_METAL_DIR)/trial_cut_points.log; rm -f $@; exit 1; }

$(TRIAL_METAL_DIR)/stamps/trial: $(TRIAL_METAL_INPUTS) FORCE
	$(call write_stamp,$(TRIAL_METAL_INPUTS),$(PNR_SETTINGS) $(shell openroad -version))

$(TRIAL_METAL_DIR)/trial.odb: $(TRIAL_METAL_DIR)/stamps/trial
	@mkdir -p $(TRIAL_METAL_DIR)/logs
	TRIAL_DIR=$(TRIAL_METAL_DIR) TRIAL_CUTS=$(TRIAL_CUTS) ECO_DIR=$(ECO_DIR) \
	    laypnr -no_init -threads $(PNR_THREADS) -exit flow/eco_metal.tcl > $(TRIAL_METAL_DIR)/logs/trial.log 2>&1 \
	    || { tail -n 40 $(TRIAL_METAL_DIR)/logs/trial.log; exit 1; }
	@grep -E "^(lane [0-9]+:|eco_metal:)" $(TRIAL_METAL_DIR)/logs/trial.log
	ANTENNA_DEF=$(TRIAL_DEF) ANTENNA_LIST=$(TRIAL_METAL_DIR)/reports/antenna_near.tsv ANTENNA_STRICT=1 \
	    openroad -no_init -exit flow/antenna.tcl > $(TRIAL_METAL_DIR)/logs/antenna.log 2>&1 \
	    || { tail -n 20 $(TRIAL_METAL_DIR)/logs/antenna.log; rm -f $@; exit 1; }
	@grep "^antenna:" $(TRIAL_METAL_DIR)/logs/antenna.log

$(TRIAL_DEF): $(TRIAL_METAL_DIR)/trial.odb

$(TRIAL_METAL_DIR)/reports/layers.rpt: $(TRIAL_DEF) $(ECO_DEF) scripts/def_layer_changes.py
	python3 scripts/def_layer_changes.py --start $(ECO_DEF) --layout $(TRIAL_DEF) --lef $(TECH_LEF) --report $@

$(TRIAL_METAL_DIR)/stamps/gds: flow/gds.py $(TRIAL_DEF) $(GDS_TECH) $(GDS_LEF) $(GDS_LAYOUTS) FORCE
	$(call write_stamp,flow/gds.py $(TRIAL_DEF) $(GDS_TECH) $(GDS_LEF) $(GDS_LAYOUTS),$(TRIAL_GDS) $(shell klayout -v))

$(TRIAL_GDS): $(TRIAL_METAL_DIR)/stamps/gds
	$(call stream_gds,$(TRIAL_DEF),$(TRIAL_METAL_DIR))

eco-metal-layout: $(TRIAL_METAL_DIR)/trial.odb $(TRIAL_METAL_DIR)/reports/layers.rpt $(TRIAL_GDS)

# ==================================================================
# Congestion of the grade on the base's terms
# ==================================================================

# The ECO's incremental routing offers every track, so the grade's
# layout and the base's are each routed globally again, in a session
# that writes no database, with the base's layer adjustments, and their
# edges are compared in the area below synapse_ram1 (Record 9) and a
# ring of three gcells around it. An edge with more overflow than the
# base's fails. The comparison must fail on the grade's table with 3
# more tracks of demand on every edge.
CONGESTION_AREA   := 869 303 897 345
CONGESTION_RING   := 3
CONGESTION_BASE   := $(PNR_DIR)/reports/congestion_edges.tsv
CONGESTION_ECO95  := $(ECO95_DIR)/reports/congestion_edges.tsv
CONGESTION_REPORT := $(ECO95_DIR)/reports/congestion_compare.rpt
CONGESTION_BAD    := build/congestion_fails

.PHONY: eco95-congestion eco-congestion-fails

# $(call congestion_table,database): the edge table of one layout
define congestion_table
	@mkdir -p $(@D)
	CONGESTION_DB=$(1) CONGESTION_TABLE=$@ CONGESTION_AREA="$(CONGESTION_AREA)" CONGESTION_RING=$(CONGESTION_RING) \
	    laypnr -no_init -threads $(PNR_THREADS) -exit scripts/congestion_edges.tcl > $(basename $@).log 2>&1 \
	    || { tail -n 20 $(basename $@).log; rm -f $@; exit 1; }
endef

$(CONGESTION_BASE): $(PNR_DIR)/7_fix.odb scripts/congestion_edges.tcl scripts/route_again.tcl flow/config.tcl
	$(call congestion_table,$(PNR_DIR)/7_fix.odb)

$(CONGESTION_ECO95): $(ECO95_DIR)/eco.odb scripts/congestion_edges.tcl scripts/route_again.tcl flow/config.tcl
	$(call congestion_table,$(ECO95_DIR)/eco.odb)

$(CONGESTION_REPORT): $(CONGESTION_BASE) $(CONGESTION_ECO95) scripts/compare_congestion.py
	python3 scripts/compare_congestion.py --base $(CONGESTION_BASE) --layout $(CONGESTION_ECO95) --report $@ \
	    || { mv -f $@ $@.failed; exit 1; }

eco95-congestion: $(CONGESTION_REPORT)

# $(call congestion_fails,table,folder): the comparison on a layout's
# table with 3 more tracks of demand on every edge must fail
define congestion_fails
	@mkdir -p $(2)
	awk -F'\t' 'BEGIN { OFS = "\t" } /^#/ || $$1 == "layer" { print; next } { $$6 += 3; print }' \
	    $(1) > $(2)/crowded_edges.tsv
	@if python3 scripts/compare_congestion.py --base $(CONGESTION_BASE) --layout $(2)/crowded_edges.tsv \
	    --report $(2)/compare.rpt > $(2)/compare.log 2>&1; \
	then echo "$@: FAIL, the comparison passed 3 more tracks of demand on every edge"; exit 1; fi
	@grep -E '^compare_congestion: FAIL, [1-9][0-9]* edges worse' $(2)/compare.log \
	    || { tail -n 5 $(2)/compare.log; echo "$@: FAIL, the comparison stopped otherwise"; exit 1; }
	@echo "$@: PASS, the comparison failed the crowded edges"
endef

eco-congestion-fails: $(CONGESTION_BASE) $(CONGESTION_ECO95) scripts/compare_congestion.py
	$(call congestion_fails,$(CONGESTION_ECO95),$(CONGESTION_BAD))

# The revision with its spares, on the same terms, and the nets whose
# routes differ from the base's in the compared gcells, where tie nets
# would show
CONGESTION_ECO79    := $(ECO_DIR)/reports/congestion_edges.tsv
CONGESTION_REPORT79 := $(ECO_DIR)/reports/congestion_compare.rpt
CONGESTION_BAD79    := build/congestion_fails_eco79

.PHONY: eco79-congestion eco79-congestion-fails eco79-congestion-nets

$(CONGESTION_ECO79): $(ECO_DIR)/eco.odb scripts/congestion_edges.tcl scripts/route_again.tcl flow/config.tcl
	$(call congestion_table,$(ECO_DIR)/eco.odb)

$(CONGESTION_REPORT79): $(CONGESTION_BASE) $(CONGESTION_ECO79) scripts/compare_congestion.py
	python3 scripts/compare_congestion.py --base $(CONGESTION_BASE) --layout $(CONGESTION_ECO79) --report $@ \
	    || { mv -f $@ $@.failed; exit 1; }

eco79-congestion: $(CONGESTION_REPORT79)

eco79-congestion-fails: $(CONGESTION_BASE) $(CONGESTION_ECO79) scripts/compare_congestion.py
	$(call congestion_fails,$(CONGESTION_ECO79),$(CONGESTION_BAD79))

eco79-congestion-nets: $(CONGESTION_ECO79) $(ECO_DIR)/base.def scripts/changed_nets_in_area.py
	python3 scripts/changed_nets_in_area.py --base $(ECO_DIR)/base.def --layout $(ECO_DEF) \
	    --table $(CONGESTION_ECO79) | tee $(ECO_DIR)/reports/congestion_nets.txt

# Where the comparison fails, each changed cell of the grade is applied
# alone to the base and the layout routed again, to show which change
# moves demand onto the failing edges, and the nets that the ECO
# rerouted are searched for shapes in the compared gcells.
CONGESTION_CAUSES := $(ECO95_DIR)/reports/congestion_causes.txt

.PHONY: eco95-congestion-causes

eco95-congestion-causes:
	@report=$$(ls $(CONGESTION_REPORT) $(CONGESTION_REPORT).failed 2>/dev/null | head -n 1); \
	test -n "$$report" || { echo "eco95-congestion-causes: no comparison, run make eco95-congestion"; exit 1; }; \
	edges=$$(sed -n 's/^  worse \([a-z0-9]*\) [a-z]* gcell at (\([0-9.]*\), \([0-9.]*\)) um.*/\1 \2 \3/p' $$report); \
	cells=$$(awk -F'\t' '!/^#/ && $$1 != "round" { print $$2 }' $(ECO95_DIR)/reports/round_*_changes.tsv | sort -u); \
	{ echo "# Generated by make eco95-congestion-causes from $$report, do not edit"; \
	  for cell in $$cells; do \
	    test -n "$$edges" || break; \
	    CAUSES_DB=$(PNR_DIR)/7_fix.odb CAUSES_CHANGES="$$(echo $(ECO95_DIR)/reports/round_*_changes.tsv)" \
	    CAUSES_INSTANCE=$$cell CAUSES_EDGES="$$edges" \
	        laypnr -no_init -threads $(PNR_THREADS) -exit scripts/congestion_causes.tcl > $(ECO95_DIR)/logs/cause_$$cell.log 2>&1 \
	        || { tail -n 5 $(ECO95_DIR)/logs/cause_$$cell.log >&2; exit 1; }; \
	    grep '^cause:' $(ECO95_DIR)/logs/cause_$$cell.log; \
	  done; \
	  python3 scripts/changed_nets_in_area.py --base $(ECO95_DIR)/base.def --layout $(ECO95_DEF) \
	      --table $(CONGESTION_ECO95); } > $(CONGESTION_CAUSES).next || exit 1; \
	mv -f $(CONGESTION_CAUSES).next $(CONGESTION_CAUSES); cat $(CONGESTION_CAUSES)

# ==================================================================
# Worst paths by class
# ==================================================================

# Worst setup and hold path of each class (from the SRAM outputs, into
# the SRAM inputs, register to register, clock gate enables, inputs
# and outputs) in each mode at both corners, from a routed database and
# its sign-off SPEF, with the flow's SRAM views unless others are
# given. The revision takes the same rule with its own database, SPEF
# and period. Like the reset timing check, the rule names no stage
# database, and a missing input fails in the script.
SRAM_PATHS_DB        ?= $(PNR_DIR)/7_fix.odb
SRAM_PATHS_SPEF_SLOW ?= $(PNR_DIR)/7_fix_slow.spef
SRAM_PATHS_SPEF_FAST ?= $(PNR_DIR)/7_fix_fast.spef
SRAM_PATHS_PERIOD    ?= 13.157
SRAM_PATHS_MODES     ?= func shift
SRAM_PATHS_SLOW_LIBS ?=
SRAM_PATHS_FAST_LIBS ?=
SRAM_PATHS_OUT       ?= $(PNR_DIR)/reports/sram_paths_$(SRAM_PATHS_PERIOD).txt
SRAM_PATHS_LOG        = $(basename $(SRAM_PATHS_OUT)).log

# The same classes with the typical SRAM view at both corners, as the
# flow timed the macros before the corner views
SRAM_TYPICAL_LIBS    := $(foreach macro,$(SRAM_MACROS),$(PNR_SRAM_VIEWS)/$(macro).lib)

.PHONY: sram-paths sram-paths-typical

sram-paths: $(PNR_VIEWS)
	@mkdir -p $(dir $(SRAM_PATHS_OUT))
	REPORT_ODB=$(SRAM_PATHS_DB) REPORT_SPEF_SLOW=$(SRAM_PATHS_SPEF_SLOW) REPORT_SPEF_FAST=$(SRAM_PATHS_SPEF_FAST) \
	    REPORT_PERIOD=$(SRAM_PATHS_PERIOD) REPORT_MODES="$(SRAM_PATHS_MODES)" \
	    REPORT_SRAM_SLOW_LIBS="$(SRAM_PATHS_SLOW_LIBS)" REPORT_SRAM_FAST_LIBS="$(SRAM_PATHS_FAST_LIBS)" \
	    REPORT_OUT=$(SRAM_PATHS_OUT) \
	    laypnr -no_init -threads $(PNR_THREADS) -exit scripts/report_sram_paths.tcl > $(SRAM_PATHS_LOG) 2>&1 \
	    || { tail -n 20 $(SRAM_PATHS_LOG); exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(SRAM_PATHS_LOG) \
	    || { echo "sram-paths: a constraint matches nothing"; exit 1; }
	@cat $(SRAM_PATHS_OUT)

sram-paths-typical: $(PNR_VIEWS)
	$(MAKE) --no-print-directory sram-paths SRAM_PATHS_SLOW_LIBS="$(SRAM_TYPICAL_LIBS)" SRAM_PATHS_FAST_LIBS="$(SRAM_TYPICAL_LIBS)" \
	    SRAM_PATHS_OUT=$(basename $(SRAM_PATHS_OUT))_typical.txt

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

# Global-route congestion of the tree stage's layout, drawn by
# OpenROAD's own router and heat map, which need its window system
# The revision's spare clusters highlighted over its placement
$(ECO_DIR)/images/spares.png: $(ECO_DEF) flow/spare_image.tcl
	@mkdir -p $(@D) $(ECO_DIR)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_DEF) IMAGE_FILE=$@ \
	    openroad -no_init -gui -exit flow/spare_image.tcl > $(ECO_DIR)/logs/spare_image.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/logs/spare_image.log; exit 1; }

.PHONY: pnr-eco-spare-image
pnr-eco-spare-image: $(ECO_DIR)/images/spares.png

$(PNR_DIR)/images/congestion.png: $(PNR_DIR)/5_cts.odb flow/congestion_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/5_cts.def IMAGE_FILE=$@ \
	    openroad -no_init -gui -exit flow/congestion_image.tcl > $(PNR_DIR)/logs/congestion_image.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/logs/congestion_image.log; exit 1; }
	@test -s $@ || { echo "$@: no picture written"; exit 1; }

pnr-congestion-image: $(PNR_DIR)/images/congestion.png
