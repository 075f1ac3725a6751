# ------------------------------------------------------------------
# checks.mk  Scan shift, reset and ring checks in poppy
# ------------------------------------------------------------------

# The kit paths, the RTL list and the thread count come from tools.mk
ifeq ($(origin write_stamp),undefined)
include tools/tools.mk
endif

# ==================================================================
# Settings
# ==================================================================

CHECKS_DIR     ?= build/checks
CHECK_SEED     ?= 1
CHECK_TIMEOUT  ?= 300

SCAN_NETLIST   ?= build/pnr/4_scan.v
SCAN_REPORT    ?= build/pnr/reports/4_scan_chains.rpt
SCAN_CLOCKS    ?= clk clk clk clk clk clk clk ring_clk
SCAN_WORK      ?= $(CHECKS_DIR)/scan_shift
SCAN_CUT       ?= 3:400

RESET_RTL      ?= $(RTL)
RESET_NETLIST  ?= $(SYNTH_DIR)/neuro_tile.v
RESET_WORK     ?= $(CHECKS_DIR)/reset_x

RING_PAIR_RTL  ?= $(RTL)
RING_PAIR_WORK ?= $(CHECKS_DIR)/ring_pair
RING_TILES     ?= 2

.PHONY: scan-shift scan-shift-fails reset-x reset-x-rtl reset-x-netlist reset-x-fails \
        ring-pair ring-pair-fails

# ==================================================================
# Simulation models
# ==================================================================

# Flops and latches of the kit's functional models get a 1 ns
# clock-to-output delay. The clock nets have no delay, and a flop whose
# clock passes through more cells (a clock gate, the tree) would
# otherwise capture the new value of the flop before it.
CELL_MODELS    := $(CELL_KIT)/verilog/primitives.v $(CELL_KIT)/verilog/sky130_fd_sc_hd.v
SRAM_MODELS    := $(foreach macro,$(SRAM_MACROS),$(CHECKS_DIR)/models/$(macro).v)
ALL_MODELS     := $(CELL_MODELS) $(SRAM_MODELS)

CHECK_SIM       = timeout $(CHECK_TIMEOUT) poppy sim --threads $(THREADS) --build-threads $(THREADS) \
                  --seed $(CHECK_SEED) --timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 \
                  $(addprefix -D,$(RTL_DEFINES))

# The SRAM models print every access unless VERBOSE is 0
$(CHECKS_DIR)/models/%.v: $(SRAM_KIT)/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@.next
	@grep -q 'parameter VERBOSE = 0 ;' $@.next || { echo "$@: no VERBOSE parameter in $<"; exit 1; }
	mv -f $@.next $@

# $(call simulate,check,work folder,testbench,more arguments,pass line,earlier status file)
# Prints the testbench's table and one PASS or FAIL line. A time-out,
# a crash or a missing pass line is a failure.
define simulate
	@start=$$(date +%s); \
	$(CHECK_SIM) -f $(2)/files.f $(4) --top $(3) > $(2)/sim.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -v -e ': warning' -e '^poppy: warning' $(2)/sim.log | tail -n 30; \
	earlier=$$(cat $(or $(6),/dev/null) 2>/dev/null); \
	if [ $$status = 0 ] && grep -q '^$(5)' $(2)/sim.log && [ "$${earlier:-0}" = 0 ]; then \
	    echo "$(1): PASS in $$seconds s"; \
	elif [ $$status = 124 ]; then \
	    echo "$(1): FAIL, time-out after $(CHECK_TIMEOUT) s"; exit 1; \
	elif [ $$status != 0 ]; then \
	    echo "$(1): FAIL, simulator exit $$status after $$seconds s, log $(2)/sim.log"; exit 1; \
	elif [ "$${earlier:-0}" != 0 ]; then \
	    echo "$(1): FAIL, simulation passed but the netlist check failed, log $(2)"; exit 1; \
	else \
	    echo "$(1): FAIL, no pass line in $(2)/sim.log"; exit 1; \
	fi
endef

# ==================================================================
# Scan shift through every chain
# ==================================================================

# The netlist is traced first: each chain from scan_in through buffers
# and inverters to scan_out, its flops on the chain's clock, every scan
# flop in one chain, and the lengths against the stitching report. The
# simulation then measures each length from the lag of a walking one.
# An open chain still runs with its report length, so that the log
# shows where the shift breaks.
scan-shift: $(SRAM_MODELS)
	@rm -rf $(SCAN_WORK)
	@mkdir -p $(SCAN_WORK)
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: FAIL, no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -z "$(SCAN_REPORT)" || test -f "$(SCAN_REPORT)" || { echo "scan-shift: FAIL, no chain report $(SCAN_REPORT)"; exit 1; }
	@echo "scan-shift: $(SCAN_NETLIST)"
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --clocks "$(SCAN_CLOCKS)" \
	    $(if $(SCAN_REPORT),--report $(SCAN_REPORT)) --plusargs $(SCAN_WORK)/chains.args \
	    > $(SCAN_WORK)/trace.log 2>&1; echo $$? > $(SCAN_WORK)/trace.status
	@cat $(SCAN_WORK)/trace.log
	@test -s $(SCAN_WORK)/chains.args || { echo "scan-shift: FAIL, chains not traced"; exit 1; }
	@printf '%s\n' $(ALL_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv > $(SCAN_WORK)/files.f
	$(call simulate,scan-shift,$(SCAN_WORK),scan_shift_tb,-f $(SCAN_WORK)/chains.args,scan shift: all,$(SCAN_WORK)/trace.status)

# A copy with the scan input of one flop left open must fail, in the
# trace and in the simulation of that chain
SCAN_CUT_CHAIN := $(firstword $(subst :, ,$(SCAN_CUT)))

scan-shift-fails: $(SRAM_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_cut
	@test -f $(SCAN_NETLIST) || { echo "scan-shift-fails: FAIL, no netlist $(SCAN_NETLIST)"; exit 1; }
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --clocks "$(SCAN_CLOCKS)" \
	    --cut $(SCAN_CUT) --output $(CHECKS_DIR)/scan_cut/netlist.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift \
	    SCAN_NETLIST=$(CHECKS_DIR)/scan_cut/netlist.v SCAN_WORK=$(CHECKS_DIR)/scan_cut/run; \
	then echo "scan-shift-fails: FAIL, the cut chain passed"; exit 1; fi
	@grep -q "^FAIL chain $(SCAN_CUT_CHAIN): " $(CHECKS_DIR)/scan_cut/run/trace.log \
	    || { echo "scan-shift-fails: FAIL, the trace missed the cut in chain $(SCAN_CUT_CHAIN)"; exit 1; }
	@awk '$$1 == "$(SCAN_CUT_CHAIN)" && /FAILED/ { found = 1 } END { exit !found }' $(CHECKS_DIR)/scan_cut/run/sim.log \
	    || { echo "scan-shift-fails: FAIL, the simulation missed the cut in chain $(SCAN_CUT_CHAIN)"; exit 1; }
	@echo "scan-shift-fails: PASS, scan-shift failed on chain $(SCAN_CUT_CHAIN) of the cut copy"

# ==================================================================
# Known outputs after reset
# ==================================================================

# The RTL and a netlist (the synthesized one unless RESET_NETLIST
# names another, none if it is empty), each from an unknown state
reset-x: reset-x-rtl $(if $(RESET_NETLIST),reset-x-netlist)

reset-x-rtl: $(SRAM_MODELS)
	@mkdir -p $(RESET_WORK)/rtl
	@test -n "$(RESET_RTL)" || { echo "reset-x-rtl: FAIL, no RTL"; exit 1; }
	@printf '%s\n' $(ALL_MODELS) $(RESET_RTL) tests/reset_x_tb.sv > $(RESET_WORK)/rtl/files.f
	@echo "reset-x-rtl: $(words $(RESET_RTL)) RTL files from $(sort $(dir $(RESET_RTL)))"
	$(call simulate,reset-x-rtl,$(RESET_WORK)/rtl,reset_x_tb,,reset x: outputs known)

reset-x-netlist: $(SRAM_MODELS) $(filter $(SYNTH_DIR)/neuro_tile.v,$(RESET_NETLIST))
	@mkdir -p $(RESET_WORK)/netlist
	@test -f "$(RESET_NETLIST)" || { echo "reset-x-netlist: FAIL, no netlist $(RESET_NETLIST)"; exit 1; }
	@printf '%s\n' $(ALL_MODELS) $(RESET_NETLIST) tests/reset_x_tb.sv > $(RESET_WORK)/netlist/files.f
	@echo "reset-x-netlist: $(RESET_NETLIST)"
	$(call simulate,reset-x-netlist,$(RESET_WORK)/netlist,reset_x_tb,,reset x: outputs known)

# A copy of the RTL without the reset of east_valid must fail. With
# east_ready held low the flop never loads, so it stays unknown in reset
# and after it.
RESET_FAULT_DIR := $(CHECKS_DIR)/reset_fault
RESET_FAULT_RTL  = $(addprefix $(RESET_FAULT_DIR)/rtl/,$(notdir $(RTL)))

reset-x-fails: $(SRAM_MODELS)
	@rm -rf $(RESET_FAULT_DIR)
	@mkdir -p $(RESET_FAULT_DIR)/rtl
	@cp $(RTL) $(RESET_FAULT_DIR)/rtl/
	@sed -i '/east_valid *<= *1.b0;/d' $(RESET_FAULT_DIR)/rtl/nt_egress.v
	@test "$$(diff rtl/nt_egress.v $(RESET_FAULT_DIR)/rtl/nt_egress.v | grep -c '^<')" = 1 \
	    || { echo "reset-x-fails: FAIL, no single reset of east_valid to remove"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-rtl \
	    RESET_RTL="$(RESET_FAULT_RTL)" RESET_WORK=$(RESET_FAULT_DIR); \
	then echo "reset-x-fails: FAIL, the RTL without the reset of east_valid passed"; exit 1; fi
	@grep -q '^east_valid unknown in' $(RESET_FAULT_DIR)/rtl/sim.log \
	    || { echo "reset-x-fails: FAIL, east_valid was not reported"; exit 1; }
	@echo "reset-x-fails: PASS, reset-x-rtl failed on east_valid without its reset"

# ==================================================================
# Two tiles on the ring
# ==================================================================

# The bench is the ring master of RING_TILES tiles in series (2, or 3
# for a tile that forwards both ways). A response from the first tile
# must pass the others unchanged, which a bench with one tile cannot see.
ring-pair: $(SRAM_MODELS)
	@mkdir -p $(RING_PAIR_WORK)
	@test -n "$(RING_PAIR_RTL)" || { echo "ring-pair: FAIL, no RTL"; exit 1; }
	@printf '%s\n' $(ALL_MODELS) $(RING_PAIR_RTL) tests/ring_pair_tb.sv > $(RING_PAIR_WORK)/files.f
	@echo "ring-pair: $(RING_TILES) tiles, $(words $(RING_PAIR_RTL)) RTL files from $(sort $(dir $(RING_PAIR_RTL)))"
	$(call simulate,ring-pair,$(RING_PAIR_WORK),ring_pair_tb,-G TILES=$(RING_TILES),ring pair: all)

# A copy of the ring stage that takes a RESPONSE for a command must
# fail. The first tile's response then reaches the second tile with
# hop count 0, which consumes it and answers BAD_OPCODE instead.
RING_FAULT_DIR := $(CHECKS_DIR)/ring_pair_fault
RING_FAULT_RTL  = $(addprefix $(RING_FAULT_DIR)/rtl/,$(notdir $(RTL)))

ring-pair-fails: $(SRAM_MODELS)
	@rm -rf $(RING_FAULT_DIR)
	@mkdir -p $(RING_FAULT_DIR)/rtl
	@cp $(RTL) $(RING_FAULT_DIR)/rtl/
	@sed -i "s/header_response *= *header_opcode *== *OPCODE_RESPONSE *;/header_response = 1'b0;/" \
	    $(RING_FAULT_DIR)/rtl/nt_ring_stage.v
	@test "$$(diff rtl/nt_ring_stage.v $(RING_FAULT_DIR)/rtl/nt_ring_stage.v | grep -c '^<')" = 1 \
	    || { echo "ring-pair-fails: FAIL, no single RESPONSE opcode test to remove"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ring-pair \
	    RING_PAIR_RTL="$(RING_FAULT_RTL)" RING_PAIR_WORK=$(RING_FAULT_DIR); \
	then echo "ring-pair-fails: FAIL, the ring stage without the RESPONSE exemption passed"; exit 1; fi
	@grep -q '^tile 0 write TILE_ID  *FAIL' $(RING_FAULT_DIR)/sim.log \
	    || { echo "ring-pair-fails: FAIL, the lost response of tile 0 was not reported"; exit 1; }
	@echo "ring-pair-fails: PASS, ring-pair failed on the ring stage without the RESPONSE exemption"
