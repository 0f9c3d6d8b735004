# ---------------------------------------------------------------------------
# release_2_1.mk : four-lane die of releases 2.1 and 2.2
# ---------------------------------------------------------------------------

RELEASE21_BUILD   = $(CURDIR)/build/chip4_release_2_1
RELEASE21_FLOW    = $(RELEASE21_BUILD)/flow
RELEASE21_RESULTS = $(RELEASE21_FLOW)/results
RELEASE21_SCRIPTS = chip4/release_2_1/flow/scripts

# ===========================================================================
# Stages
# ===========================================================================
# The four-lane die that ships runs the stages and checks of release 2.0
# with its own design file, settings and build folders: make
# release21-place, release21-gds and so on. A stage reads release 2.0's
# scripts and those of chip4/release_2_1/flow/scripts, which may source
# them.
RELEASE21_VARS = LEVEL=afc_chip4_release_2_1 DESIGN_JSON=chip4/release_2_1/design.json \
                 FLOW_CONFIG=chip4/release_2_1/flow/config.mk FLOW_BUILD=$(RELEASE21_FLOW) \
                 FLOORPLAN_EXTRA="$(wildcard $(CHIP4_SCRIPTS)/floorplan_*.tcl $(RELEASE21_SCRIPTS)/floorplan_*.tcl)" \
                 PLACE_EXTRA="$(wildcard $(CHIP4_SCRIPTS)/place_*.tcl $(RELEASE21_SCRIPTS)/place_*.tcl)" \
                 CTS_EXTRA="$(wildcard $(CHIP4_SCRIPTS)/cts_*.tcl $(RELEASE21_SCRIPTS)/cts_*.tcl)" \
                 GROUTE_EXTRA="$(wildcard $(CHIP4_SCRIPTS)/route_*.tcl)" \
                 ROUTE_EXTRA="$(wildcard $(RELEASE21_SCRIPTS)/route_*.tcl $(RELEASE21_SCRIPTS)/version_*.tcl)" \
                 FOUR_STATE_DIR=build/chip4_release_2_1/own_checks/four_state \
                 FOUR_STATE_BENCH=chip4/tests/netlist/four_state_tb.sv \
                 SCAN_DIR=build/chip4_release_2_1/own_checks/scan_shift \
                 BENCH_RUN_ROOT=build/chip4_release_2_1/own_checks \
                 EQUIVALENCE_DIR=build/chip4_release_2_1/equivalence \
                 BOARD_TIMING_WORK=build/chip4_release_2_1/board_timing \
                 BOARD_TIMING_OUT=doc/board_timing4_2_1.rst \
                 BOARD_TIMING_TITLE="Board timing summary of release 2.2" \
                 BOARD_TIMING_COMMAND="make release21-board-timing" \
                 VIEWS_DIR=build/chip4_release_2_1/views PATHS_OUT=build/chip4_release_2_1/paths \
                 FLOORPLAN_CHECK=chip4/flow/check_floorplan.py FLOORPLAN_CHECK_ARGS="--version-partners --version-straps" \
                 UTILIZATION_CHECK=chip4/flow/check_utilization.py \
                 PINOUT_DOC=chip4/doc/pinout.rst \
                 IO_CURRENTS_LIMITS=signoff/afc_chip4.limits.toml \
                 PICTURE_OUT=doc/layout4_2_1.png CONGESTION_OUT=doc/congestion4_2_1.png \
                 POWER_OUT=runs/power_breakdown_2_2.rst POWER_GATES_OUT=runs/power_gates_2_2.rst \
                 POWER_WORK=build/chip4_release_2_1/power POWER_SUBJECT="release 2.2" \
                 POWER_COMMAND="make release21-power-breakdown"

release21-%: FORCE
	+$(MAKE) --no-print-directory $(RELEASE21_VARS) $*

# ===========================================================================
# Function checks
# ===========================================================================
# The four-lane model and its tests, then the lock, design, bench, mutant
# and coverage checks of the RTL, with the runs howl_tone and hold_edge
# counted for mutants and coverage, and those runs on the RTL.
.PHONY: ci-function-release21
ci-function-release21:
	cd chip4 && python3 -m pytest -q -p no:cacheprovider tests/model
	signoff run signoff/afc_chip4_release_2_1.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/afc_chip4_release_2_1.ci_function
	+$(MAKE) --no-print-directory $(RELEASE21_VARS) bench-run

# ===========================================================================
# Sign-off
# ===========================================================================
# The layout of the four-lane die that ships to the filled GDS, the sign-off
# command on it and the own checks of the four-lane die, with the runs
# howl_tone and hold_edge on the RTL
.PHONY: signoff21
signoff21:
	+$(MAKE) --no-print-directory $(RELEASE21_VARS) OWN_CHECKS="$(CHIP4_OWN_CHECKS) bench-run" \
	  VERSION_BITS_NETLIST=$(RELEASE21_RESULTS)/6_final.v signoff-base
