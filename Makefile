# ------------------------------------------------------------------
# Makefile  Build, check and sign off the core tile
# ------------------------------------------------------------------

include tools/tools.mk
include tools/pnr.mk
include tools/checks.mk

SIGNOFF_CONFIG := signoff/neuro_tile.toml
CI_DIR         := build/ci

.PHONY: all test function placed-equiv ci signoff

all: pnr

# ==================================================================
# Function: lock, design, testbench, coverage and mutants
# ==================================================================

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# ==================================================================
# Placed netlist against the RTL
# ==================================================================

placed-equiv: $(PNR_DIR)/4_scan.odb
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/4_scan.v

# ==================================================================
# Continuous integration
# ==================================================================

# Function first, then the flow through global placement and scan
# stitching, its equivalence with the RTL, the early sign-off of the
# placed layout, the floorplan and scan check, the floorplan on a
# narrower core that must miss the starting utilization, the shift
# simulation of every chain, the four-state reset simulation of the
# RTL and the synthesized netlist, the timing of the core reset's
# assertion to the SRAM selects, and two tiles in series on the ring.
ci: function pnr check-floorplan-fails check-utilization-fails placed-equiv pnr-early \
    scan-shift scan-shift-fails reset-x reset-x-fails check-reset-timing check-reset-timing-fails \
    ring-pair ring-pair-fails
	@echo "ci: $(words $^) passed, 0 failed"

test: ci

# ==================================================================
# Sign-off
# ==================================================================

# Every stage to GDS, the project's own checks on the routed layout,
# then the whole sign-off run
signoff: pnr-gds check-floorplan
	$(MAKE) scan-shift SCAN_NETLIST=$(PNR_DIR)/7_fix.v
	$(MAKE) reset-x
	$(MAKE) check-reset-timing RESET_TIMING_STAGE=7_fix
	$(MAKE) ring-pair
	signoff run $(SIGNOFF_CONFIG)
