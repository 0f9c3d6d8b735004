# ---------------------------------------------------------------------------
# chip4.mk : build of the four-lane die afc_chip4
# ---------------------------------------------------------------------------

CHIP4_BUILD   = $(CURDIR)/build/chip4
CHIP4_FLOW    = $(CHIP4_BUILD)/flow
CHIP4_RESULTS = $(CHIP4_FLOW)/results
CHIP4_SCRIPTS = chip4/flow/scripts

# ===========================================================================
# Stages
# ===========================================================================
# The four-lane die runs the same stages and checks as the two-lane die,
# each in a make of its own with the four-lane sources, settings and build
# folders: make chip4-place, chip4-route, chip4-gds and so on.
CHIP4_VARS = LEVEL=afc_chip4 DESIGN_JSON=chip4/design.json FLOW_CONFIG=chip4/flow/config.mk \
             FLOW_BUILD=$(CHIP4_FLOW) \
             FLOORPLAN_EXTRA="$(wildcard $(CHIP4_SCRIPTS)/floorplan_*.tcl)" \
             PLACE_EXTRA="$(wildcard $(CHIP4_SCRIPTS)/place_*.tcl)" \
             CTS_EXTRA="$(wildcard $(CHIP4_SCRIPTS)/cts_*.tcl)" \
             GROUTE_EXTRA="$(wildcard $(CHIP4_SCRIPTS)/route_*.tcl)" \
             FOUR_STATE_DIR=build/chip4/own_checks/four_state \
             FOUR_STATE_BENCH=chip4/tests/netlist/four_state_tb.sv \
             SCAN_DIR=build/chip4/own_checks/scan_shift \
             BOARD_TIMING_WORK=build/chip4/board_timing BOARD_TIMING_OUT=doc/board_timing4.rst \
             BOARD_TIMING_TITLE="Board timing summary of the four-lane die" \
             BOARD_TIMING_COMMAND="make chip4-board-timing" \
             VIEWS_DIR=build/chip4/views PATHS_OUT=build/chip4/paths \
             CI_FUNCTION_DIR=build/signoff/afc_chip4.ci_function \
             FLOORPLAN_CHECK=chip4/flow/check_floorplan.py \
             UTILIZATION_CHECK=chip4/flow/check_utilization.py \
             PINOUT_DOC=chip4/doc/pinout.rst \
             PICTURE_OUT=doc/layout4.png CONGESTION_OUT=doc/congestion4.png \
             POWER_OUT=runs/power_breakdown_2_0.rst POWER_GATES_OUT=runs/power_gates_2_0.rst \
             POWER_WORK=build/chip4/power POWER_SUBJECT="release 2.0" \
             POWER_COMMAND="make chip4-power-breakdown"

chip4-%: FORCE
	+$(MAKE) --no-print-directory $(CHIP4_VARS) $*

# ===========================================================================
# Function checks
# ===========================================================================
# Model tests of the four-lane sources, then the lock, design, bench,
# mutant and coverage checks of their RTL
.PHONY: ci-function-chip4
ci-function-chip4:
	cd chip4 && python3 -m pytest -q -p no:cacheprovider tests/model
	signoff run signoff/afc_chip4.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/afc_chip4.ci_function

# Release 2.1 replaces 2.0 on the die and shares its bench, so CI holds
# 2.0's configuration to the lock alone.
.PHONY: ci-lock-chip4
ci-lock-chip4:
	signoff run signoff/afc_chip4.toml -j $(NUM_CORES) --only lock --out build/signoff/afc_chip4.ci_lock

# ===========================================================================
# Bench vectors
# ===========================================================================
# The vectors in chip4/tests/cases are generated from the reference model
# and committed; this writes them again.
.PHONY: chip4-cases
chip4-cases:
	OMP_NUM_THREADS=1 python3 chip4/tests/gen_cases.py --output chip4/tests/cases

# ===========================================================================
# Version field
# ===========================================================================
# Each bit of the ID version field must come from a tie cell of its own that
# feeds the read logic, so that a revision changes one contact or via a bit.
VERSION_BITS_NETLIST ?= $(RESULTS_DIR)/1_synth.v

.PHONY: check-version-bits
check-version-bits: $(if $(filter $(RESULTS_DIR)/1_synth.v,$(VERSION_BITS_NETLIST)),synth)
	python3 flow/check_version_bits.py $(VERSION_BITS_NETLIST) --version 2

# ===========================================================================
# Sign-off
# ===========================================================================
# The four-lane layout to the filled GDS, the sign-off command on it and
# the project's own checks, the hand-off views among them. The I/O current
# check stands in for the DC limits of the I/O supply pads, which sign-off's
# IR check does not analyse.
CHIP4_OWN_CHECKS = four-state scan-shift utilization em board-timing check-floorplan check-scan-enable \
                   views pad-currents io-currents check-version-bits topmetal2-space

.PHONY: signoff4
signoff4:
	+$(MAKE) --no-print-directory $(CHIP4_VARS) OWN_CHECKS="$(CHIP4_OWN_CHECKS)" \
	  VERSION_BITS_NETLIST=$(CHIP4_RESULTS)/6_final.v signoff-base
