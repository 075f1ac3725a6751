# ------------------------------------------------------------------
# tools.mk  Synthesis and equivalence check rules
# ------------------------------------------------------------------

# ==================================================================
# Kit and sources
# ==================================================================

PDK_ROOT       ?= /opt/pdk
CELL_KIT       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_KIT       := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS    := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

SLOW_LIBERTY   := $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF       := $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF       := $(CELL_KIT)/lef/sky130_fd_sc_hd.lef

RTL            ?= $(sort $(wildcard rtl/*.v))

# Sources of synthesis: rtl/, or the layouts' copy of eco/frozen.mk
SYNTH_SOURCES  ?= $(RTL)
SYNTH_SDC      := constraints/neuro_tile.sdc

# ==================================================================
# Settings
# ==================================================================

# The netlist is built for the ECO period, so the base has margin and
# the ECO revision needs only sizing and buffers.
SYNTH_PERIOD   ?= 12.658
REPORT_PERIODS ?= 13.157 12.658
THREADS        ?= 4

# Defines of a derivative, for synthesis, the equivalence reference and
# the simulations. The base and the ECO targets pass none.
RTL_DEFINES    ?=

SYNTH_DIR      ?= build/synth
VIEWS_DIR      := $(SYNTH_DIR)/views
UNITS_DIR      := $(SYNTH_DIR)/units
EQUIV_DIR      ?= build/eqcheck
REFERENCE_DIR  := $(EQUIV_DIR)/reference

# Top-level units counted apart by synth-units
UNIT_MODULES   := nt_reset_sync nt_ring_stage nt_config_port nt_integrate nt_sweep

# Netlist to prove against the RTL, and its job folder
EQUIV_NETLIST  ?= $(SYNTH_DIR)/neuro_tile.v
EQUIV_NAME     ?= $(notdir $(patsubst %/,%,$(dir $(EQUIV_NETLIST))))
EQUIV_WORK     := $(EQUIV_DIR)/$(EQUIV_NAME)
EQUIV_BUDGET   ?= 3600

# SRAM Liberty by role: the kit's typical view, and slow and fast views
# estimated from it. Synthesis reads the slow ones.
SRAM_CORNER_DIR := $(VIEWS_DIR)/corners
SRAM_LIBERTY    := $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_slow.lib)
SRAM_RUNTIME_LIBERTY := $(foreach macro,$(SRAM_MACROS),$(foreach suffix,_slow _fast,$(VIEWS_DIR)/$(macro)$(suffix).lib) $(VIEWS_DIR)/$(macro).lib)
SRAM_SIGNOFF_VIEWS := $(foreach macro,$(SRAM_MACROS),$(foreach role,slow fast,$(SRAM_CORNER_DIR)/$(macro)_$(role).lib))
SRAM_LEF        := $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)
ALL_LIBERTY     := $(SLOW_LIBERTY) $(SRAM_LIBERTY)

.PHONY: synth synth-units reference equiv FORCE
FORCE:

# ==================================================================
# Content stamps
# ==================================================================

# $(call write_stamp,files,settings): the stamp holds a hash of the
# files and settings and is rewritten only when that hash changes, so
# a stage reruns on new content and never on a new date alone.
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# ==================================================================
# SRAM run-time views
# ==================================================================

# Slow and fast views estimated from the typical view by the standard
# cells' own scaling between corners, since the kit has no others.
# Sign-off reads these as they are.
CORNER_CELL_LIBERTY := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(CELL_KIT)/lib/sky130_fd_sc_hd__$(corner).lib)

$(SRAM_CORNER_DIR)/%_slow.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib scripts/sram_corner_views.py $(CORNER_CELL_LIBERTY)
	@mkdir -p $(@D)
	python3 scripts/sram_corner_views.py --typical $< --cells $(CELL_KIT)/lib --corner slow --out $@ --report $(@:.lib=.txt)

$(SRAM_CORNER_DIR)/%_fast.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib scripts/sram_corner_views.py $(CORNER_CELL_LIBERTY)
	@mkdir -p $(@D)
	python3 scripts/sram_corner_views.py --typical $< --cells $(CELL_KIT)/lib --corner fast --out $@ --report $(@:.lib=.txt)

# Run-time Liberty without the 0.04 ns limit on address and mask pins,
# which no cell meets. The SDC sets the limit that repair must meet
# instead.
define runtime_liberty
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.next
	@test $$(grep -c 'max_transition' $@.next) -eq 1 || { echo "$@: unexpected pin limits"; exit 1; }
	mv -f $@.next $@
endef

.SECONDARY: $(SRAM_SIGNOFF_VIEWS)

$(VIEWS_DIR)/%_slow.lib: $(SRAM_CORNER_DIR)/%_slow.lib
	$(runtime_liberty)

$(VIEWS_DIR)/%_fast.lib: $(SRAM_CORNER_DIR)/%_fast.lib
	$(runtime_liberty)

$(VIEWS_DIR)/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	$(runtime_liberty)

# LEF with a gate area on each input, so that layout repairs antennas
# on the nets into the macro, which its own LEF leaves unchecked.
$(VIEWS_DIR)/%.lef: $(SRAM_KIT)/lef/%.lef
	@mkdir -p $(@D)
	sed '/^ *DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.next
	mv -f $@.next $@

# ==================================================================
# Synthesis
# ==================================================================

SYNTH_INPUTS   := $(SYNTH_SOURCES) $(SYNTH_SDC) tools/synth.tcl $(ALL_LIBERTY) $(TECH_LEF) $(CELL_LEF)

# Settings that synth.tcl reads from the environment
SYNTH_SETTINGS  = SYNTH_THREADS=$(THREADS) SYNTH_LIBERTY="$(ALL_LIBERTY)" \
                  SYNTH_LEF="$(TECH_LEF) $(CELL_LEF)" SYNTH_RTL="$(SYNTH_SOURCES)" \
                  SYNTH_SDC=$(SYNTH_SDC) CLK_PERIOD=$(SYNTH_PERIOD) SYNTH_DEFINES="$(RTL_DEFINES)"

synth: $(SYNTH_DIR)/neuro_tile.v $(SRAM_LEF)

$(SYNTH_DIR)/inputs.stamp: $(SYNTH_INPUTS) FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(SYNTH_PERIOD) $(REPORT_PERIODS) $(THREADS) $(shell gatesyn --version)$(if $(RTL_DEFINES), defines $(RTL_DEFINES)))

$(SYNTH_DIR)/neuro_tile.v: $(SYNTH_DIR)/inputs.stamp
	@test -n "$(SYNTH_SOURCES)" || { echo "synthesis: no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_SETTINGS) SYNTH_OUT=$(SYNTH_DIR) REPORT_PERIODS="$(REPORT_PERIODS)" \
	    gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Error|Note: \[FLOW-04)' $(SYNTH_DIR)/synth.log || true
	{ echo "# Generated by tools/tools.mk from $(SYNTH_SDC), with the period of synthesis"; \
	  echo "if {![info exists ::CLK_PERIOD] && ![info exists ::env(CLK_PERIOD)]} { set ::CLK_PERIOD $(SYNTH_PERIOD) }"; \
	  cat $(SYNTH_SDC); } > $(SYNTH_DIR)/neuro_tile.sdc

# The constraints copy is written with the netlist
$(SYNTH_DIR)/neuro_tile.sdc: $(SYNTH_DIR)/neuro_tile.v
	@test -f $@

# Cell counts by unit, from a second build that keeps the units apart.
# Its netlist is for counting only.
synth-units: $(UNITS_DIR)/cells.rpt

$(UNITS_DIR)/cells.rpt: $(SYNTH_DIR)/inputs.stamp
	@mkdir -p $(UNITS_DIR)
	$(SYNTH_SETTINGS) SYNTH_OUT=$(UNITS_DIR) REPORT_PERIODS="$(SYNTH_PERIOD)" SYNTH_KEEP="$(UNIT_MODULES)" \
	    gatesyn tools/synth.tcl > $(UNITS_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(UNITS_DIR)/synth.log; exit 1; }

# ==================================================================
# Equivalence check
# ==================================================================

# Reference of the RTL, without the scan outputs that the RTL ties low
REFERENCE_INPUTS := $(RTL) $(ALL_LIBERTY)

reference: $(REFERENCE_DIR)/neuro_tile.ref.v

$(REFERENCE_DIR)/inputs.stamp: $(REFERENCE_INPUTS) FORCE
	$(call write_stamp,$(REFERENCE_INPUTS),$(shell gatesyn --version)$(if $(RTL_DEFINES), defines $(RTL_DEFINES)))

$(REFERENCE_DIR)/neuro_tile.ref.v: $(REFERENCE_DIR)/inputs.stamp
	gatesyn ref --top neuro_tile $(foreach file,$(ALL_LIBERTY),--lib $(file)) \
	    --remove-port scan_out --threads $(THREADS) $(addprefix -D ,$(RTL_DEFINES)) \
	    --findings $(REFERENCE_DIR)/findings.txt -o $@ $(RTL) \
	    > $(REFERENCE_DIR)/reference.log 2>&1 \
	    || { tail -n 30 $(REFERENCE_DIR)/reference.log; exit 1; }

# eqcheck refuses links and inputs in its own folder, so the job runs
# in the real folder with copies of its inputs one level below. Only
# exit 0 is a pass, because 2 (no answer) can hide a real difference.
EQUIV_INPUTS   := $(EQUIV_NETLIST) $(REFERENCE_DIR)/neuro_tile.ref.v $(SYNTH_DIR)/neuro_tile.v \
                  $(ALL_LIBERTY) tools/equivalence.yaml.in tools/equivalence_job.py

equiv: $(EQUIV_WORK)/passed

$(EQUIV_WORK).stamp: $(EQUIV_INPUTS) FORCE
	$(call write_stamp,$(EQUIV_INPUTS),$(EQUIV_BUDGET) $(THREADS) $(shell eqcheck --version))

$(EQUIV_WORK)/passed: $(EQUIV_WORK).stamp
	python3 tools/equivalence_job.py --template tools/equivalence.yaml.in \
	    --work $(EQUIV_WORK) --netlist $(EQUIV_NETLIST) \
	    --reference $(REFERENCE_DIR)/neuro_tile.ref.v --findings $(REFERENCE_DIR)/findings.txt \
	    --stages $(SYNTH_DIR)/stages --liberty $(ALL_LIBERTY) \
	    --remove-port scan_out --budget $(EQUIV_BUDGET) --threads $(THREADS)
	cd $$(realpath $(EQUIV_WORK)) && { eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit_status; }
	grep 'Verdict' $(EQUIV_WORK)/run.log || true
	test "$$(cat $(EQUIV_WORK)/exit_status)" = 0 \
	    || { echo "equivalence check of $(EQUIV_NETLIST): exit $$(cat $(EQUIV_WORK)/exit_status)"; exit 1; }
	grep 'Verdict' $(EQUIV_WORK)/run.log > $@
