# ---------------------------------------------------------------------------
# Makefile : build of the afc_chip die
# ---------------------------------------------------------------------------

SHELL     := /bin/bash
NUM_CORES ?= 8

FLOW_BUILD  = $(CURDIR)/build/flow
RESULTS_DIR = $(FLOW_BUILD)/results
REPORTS_DIR = $(FLOW_BUILD)/reports
LOG_DIR     = $(FLOW_BUILD)/logs
OBJECTS_DIR = $(FLOW_BUILD)/objects
STAMP_DIR   = $(FLOW_BUILD)/stamps

# The RTL in the order of design.json, else every file under rtl/
DESIGN_JSON ?= design.json
RTL_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

# Parameters of the top that override the RTL defaults, as NAME=VALUE words
# (LANES=2); empty builds the RTL as written
RTL_PARAMETERS ?=

# Layout settings of the die, and scripts of its own that each stage reads
# besides the shared ones in flow/scripts (the four-lane die sets these)
LEVEL            ?= afc_chip
FLOW_CONFIG      ?= flow/config.mk
FLOORPLAN_EXTRA  ?=
PLACE_EXTRA      ?=
CTS_EXTRA        ?=
GROUTE_EXTRA     ?=
ROUTE_EXTRA      ?=

include tools/flow.mk
include tools/eqcheck.mk
include tools/own_checks.mk
include tools/views.mk
include chip4/chip4.mk
include chip4/release_2_1/release_2_1.mk

.PHONY: synth floorplan place early check-floorplan check-resets timing ci ci-function ci-flow equivalence utilization em views FORCE

synth:     $(RESULTS_DIR)/1_synth.odb
floorplan: $(RESULTS_DIR)/2_floorplan.def
place:     $(RESULTS_DIR)/3_place.def

# ===========================================================================
# Stamps
# ===========================================================================
# A stage runs again only when the content of its inputs changes. Its stamp
# holds their hash, without their paths, and gets a new date only when the
# hash differs. Settings count for a stage up to the section of the next one
# in flow/config.mk.
define stamp
	@mkdir -p $(STAMP_DIR)
	@hash=$$( { sha256sum $(2) | cut -c1-64; $(3); } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(1) 2>/dev/null)" != "$$hash" ]; then echo $$hash > $(1); fi
endef

settings_before = sed '/^\# $(1)$$/,$$d' $(FLOW_CONFIG)

SYNTH_INPUTS     = $(RTL_FILES) constraints/afc_chip_func.sdc tools/synth.tcl tools/flow.mk
FLOORPLAN_INPUTS = $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_2_yosys.sdc tools/flow.mk \
                   $(addprefix flow/scripts/,pad_ring.tcl tracks.tcl route_layers.tcl scan_swap.tcl \
                     macro_place.tcl keepouts.tcl cut_rows.tcl pdn.tcl write_def.tcl save_images.tcl) \
                   $(FLOORPLAN_EXTRA)
PLACE_INPUTS     = $(STAMP_DIR)/floorplan.hash tools/flow.mk \
                   $(filter-out $(addprefix flow/scripts/,$(CHECK_SCRIPTS) $(LATER_SCRIPTS)) flow/scripts/eco_%,$(wildcard flow/scripts/*.tcl)) \
                   $(PLACE_EXTRA)
CHECK_SCRIPTS    = check_stage.tcl report_timing.tcl report_corners.tcl write_netlist.tcl write_def.tcl \
                   save_images.tcl report_paths.tcl check_scan_enable.tcl write_views.tcl \
                   write_views_liberty.tcl read_back_timing.tcl read_back_liberty.tcl read_back_lef.tcl
LATER_SCRIPTS    = cts_repair.tcl timing_modes.tcl sram_inputs.tcl

# The ECO scripts of releases 1.1 and 1.2 (flow/scripts/eco_*.tcl) are no
# input of a stage.

$(STAMP_DIR)/synth.hash: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(call settings_before,Floorplan); echo '$(RTL_PARAMETERS)')

$(STAMP_DIR)/floorplan.hash: $(RESULTS_DIR)/1_synth.odb FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS),$(call settings_before,Placement))

$(STAMP_DIR)/place.hash: $(RESULTS_DIR)/2_floorplan.def FORCE
	$(call stamp,$@,$(PLACE_INPUTS),$(call settings_before,Clock tree))

$(STAMP_DIR)/global_place.hash: $(RESULTS_DIR)/2_floorplan.def FORCE
	$(call stamp,$@,$(PLACE_INPUTS),$(call settings_before,Clock tree))

# ===========================================================================
# Stages
# ===========================================================================
$(RESULTS_DIR)/1_synth.odb: $(STAMP_DIR)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "no RTL: give RTL_FILES"; exit 1; }
	$(run_synthesis)

$(RESULTS_DIR)/2_floorplan.def: $(STAMP_DIR)/floorplan.hash
	$(run_floorplan)
	$(call write_def,$(RESULTS_DIR)/2_floorplan.odb,$@)
	$(call save_images,$@,floorplan)

$(RESULTS_DIR)/3_place.def: $(STAMP_DIR)/place.hash
	$(run_place)
	$(call write_def,$(RESULTS_DIR)/3_place.odb,$@)
	$(call save_images,$@,place)

$(RESULTS_DIR)/3_3_place_gp.def: $(STAMP_DIR)/global_place.hash
	$(run_global_place)
	$(call write_def,$(RESULTS_DIR)/3_3_place_gp.odb,$@)

# ===========================================================================
# Pictures
# ===========================================================================
define save_images
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(1) IMAGE=$(FLOW_BUILD)/afc_chip_$(2) \
	    LEF_FILES="$(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)" \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/save_images.tcl \
	  > $(LOG_DIR)/$(2)_images.log 2>&1
endef

# ===========================================================================
# Checks
# ===========================================================================
early: place
	signoff run signoff/$(LEVEL).toml -j $(NUM_CORES) --early $(RESULTS_DIR)/3_place.def

# The placed layout by default; make signoff holds the routed one to it too,
# which also finds any signal wire above Metal5.
FLOORPLAN_DEF ?= $(RESULTS_DIR)/3_place.def

# Options of the die's own check, such as --version-partners from release
# 2.1 on
FLOORPLAN_CHECK_ARGS ?=

check-floorplan: $(if $(filter $(RESULTS_DIR)/3_place.def,$(FLOORPLAN_DEF)),place)
	$(call check_floorplan,$(FLOORPLAN_DEF),$(FLOORPLAN_CHECK_ARGS))

# The pinout is frozen: the placed pads must match doc/pinout.rst, which
# flow/pinout.py --write made from the layout at RTL freeze. A die of
# another size keeps its own bond table, and its pad order, sides, leads and
# cells must still be those of the frozen pinout.
FLOORPLAN_CHECK   ?= flow/check_floorplan.py
UTILIZATION_CHECK ?= flow/check_utilization.py
PINOUT_DOC        ?= doc/pinout.rst
PINOUT_FROZEN     ?= doc/pinout.rst

define check_floorplan
	python3 $(FLOORPLAN_CHECK) $(1) --config $(FLOW_CONFIG) \
	  --core $(call flow_var,CORE_AREA) \
	  --lef $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS) $(2)
	python3 flow/pinout.py $(1) --check $(PINOUT_DOC) --frozen $(PINOUT_FROZEN)
endef

# The scan data pins of the functional mode carry nothing only because every
# scan enable comes from the scan_en pad, which the mode holds low. This
# traces each one back through buffers and delay cells, and is the proof of
# the hold exception on those pins in constraints/afc_chip_func.sdc.
SCAN_ENABLE_DEF ?= $(RESULTS_DIR)/3_place.def

.PHONY: check-scan-enable
check-scan-enable: $(if $(filter $(RESULTS_DIR)/3_place.def,$(SCAN_ENABLE_DEF)),place)
	$(call check_scan_enable,$(SCAN_ENABLE_DEF))

define check_scan_enable
	mkdir -p $(REPORTS_DIR)
	env DEF_FILE=$(1) SOURCE_INST=u_pad_scan_en.u_cell SOURCE_PIN=p2c \
	    LEF_FILES="$(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)" \
	  openroad -exit -no_init -threads 2 flow/scripts/check_scan_enable.tcl \
	  > $(REPORTS_DIR)/scan_enable.txt 2>&1 || { echo "FAIL: see $(REPORTS_DIR)/scan_enable.txt"; exit 1; }
	grep -E '^(FAIL|scan enable check)' $(REPORTS_DIR)/scan_enable.txt
	grep -q '^scan enable check: PASS' $(REPORTS_DIR)/scan_enable.txt
endef

# Worst paths of the placed layout in both modes, at the slow corner
timing: place
	$(call report_timing,func,$(RESULTS_DIR)/3_place.def,constraints/afc_chip_func.sdc)
	$(call report_timing,shift,$(RESULTS_DIR)/3_place.def,constraints/afc_chip_shift.sdc)

# ===========================================================================
# Continuous integration
# ===========================================================================
# Synthesis, floorplan and global placement. The globally placed design must
# have every endpoint constrained in both modes, every constraint matching
# something, legal SRAMs and every supply pin on a connected net, and it
# must pass the early sign-off.
CI_EARLY_DIR = build/signoff/$(LEVEL).ci_early

ci-flow: $(RESULTS_DIR)/3_3_place_gp.def
	$(call check_stage,func,$(RESULTS_DIR)/3_3_place_gp.odb,constraints/afc_chip_func.sdc)
	$(call check_stage,shift,$(RESULTS_DIR)/3_3_place_gp.odb,constraints/afc_chip_shift.sdc)
	$(check_constraint_logs)
	$(call check_floorplan,$<,--global-placement)
	$(call check_scan_enable,$<)
	signoff run signoff/$(LEVEL).toml -j $(NUM_CORES) --early $< --out $(CI_EARLY_DIR)

# Core utilization of the placed layout, and the outline at the target
UTILIZATION_DEF ?= $(RESULTS_DIR)/3_place.def

utilization: $(if $(filter $(RESULTS_DIR)/3_place.def,$(UTILIZATION_DEF)),place)
	python3 $(UTILIZATION_CHECK) $(UTILIZATION_DEF) --config $(FLOW_CONFIG) \
	  --core $(call flow_var,CORE_AREA) \
	  --lef $(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)

# DC electromigration of the supply pads and core ring, from the currents
# of the sign-off IR check
EM_IR_DIR ?= build/signoff/$(LEVEL)/ir
EM_DEF    ?= $(RESULTS_DIR)/6_final.def

em:
	python3 flow/check_em.py --ir-dir $(EM_IR_DIR) --def $(EM_DEF) \
	  --tech-lef $(call flow_var,TECH_LEF) --nets VDD VSS \
	  --pad-lefs $(filter %/sg13g2_io.lef %/bondpad_70x70.lef,$(call flow_var,ADDITIONAL_LEFS))

# The kit's recommended TopMetal2 rule TM2.bR on the final GDS, which the
# sign-off decks do not report on these dies
TOPMETAL2_GDS ?= $(RESULTS_DIR)/6_final.gds
TOPMETAL2_DIR ?= build/own_checks/$(LEVEL)/topmetal2_space

.PHONY: topmetal2-space
topmetal2-space:
	@test -s $(TOPMETAL2_GDS) || { echo "FAIL: no GDS $(TOPMETAL2_GDS)"; exit 1; }
	rm -rf $(TOPMETAL2_DIR)
	mkdir -p $(TOPMETAL2_DIR)
	klayout -b -r flow/topmetal2_space.drc -rd input=$(abspath $(TOPMETAL2_GDS)) \
	  -rd report=$(abspath $(TOPMETAL2_DIR))/markers.lyrdb > $(TOPMETAL2_DIR)/drc.log 2>&1 \
	  || { echo "FAIL: the TopMetal2 deck stopped, see $(TOPMETAL2_DIR)/drc.log"; exit 1; }
	python3 flow/count_markers.py $(TOPMETAL2_DIR)/markers.lyrdb --rule TM2.bR

# Core supply current through each supply pad, from the same currents, for
# the integration notes
.PHONY: pad-currents
pad-currents:
	python3 flow/pad_currents.py --ir-dir $(EM_IR_DIR) --pinout $(PINOUT_DOC)

# Mean current of the output pads on each side's I/O supply pads, in each
# mode, against their DC limit: the bond table, the kit's I/O Liberty of
# every sign-off corner and its LEFs, and the board loads and clock periods
# of the locked limits
KIT_REF             = $(PDK_ROOT)/ihp-sg13g2/libs.ref
IO_CURRENTS_LIBERTY ?= $(addprefix $(KIT_REF)/sg13g2_io/lib/sg13g2_io_,slow_1p08V_3p0V_125C.lib \
                         typ_1p2V_3p3V_25C.lib fast_1p32V_3p6V_m40C.lib)
IO_CURRENTS_LIMITS  ?= signoff/$(LEVEL).limits.toml

.PHONY: io-currents
io-currents:
	python3 flow/io_currents.py --pinout $(PINOUT_DOC) --liberty $(IO_CURRENTS_LIBERTY) \
	  --io-lef $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef --tech-lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  --limits $(IO_CURRENTS_LIMITS)

# Model tests, then the lock, design, bench, mutant and coverage checks on
# the RTL; coverage counts from RTL freeze on
CI_FUNCTION_DIR = build/signoff/afc_chip.ci_function

ci-function:
	python3 -m pytest -q -p no:cacheprovider tests/model
	signoff run signoff/afc_chip.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out $(CI_FUNCTION_DIR)

# Every asynchronous clear of the netlist comes from a reset source
check-resets: synth
	python3 flow/check_resets.py $(RESULTS_DIR)/1_synth.v --liberty $(call flow_var,SLOW_LIB_FILES)

# The four-lane die that ships is checked as the two-lane die: model
# tests, function and coverage checks, the flow through global placement
# with its checks and the early sign-off, equivalence, and the version bits
# of its netlist. Release 2.0 keeps the lock check and its flow,
# equivalence and version bits.
ci: ci-function ci-flow equivalence check-resets four-state ci-function-release21 release21-ci-flow \
    release21-equivalence release21-check-version-bits ci-lock-chip4 chip4-ci-flow chip4-equivalence \
    chip4-check-version-bits
	@echo "ci: 14 passed, 0 failed (two-lane die: model tests, function and coverage checks, flow and pinout checks, equivalence, reset trace, four-state run; four-lane die: model tests, function and coverage checks, flow, equivalence and version bits; release 2.0: lock, flow, equivalence and version bits)"

# ===========================================================================
# Clock tree, routing and GDS
# ===========================================================================
# Each stage starts from the database of the stage before it and reruns when
# its inputs, its settings in the flow configuration or an earlier stage change.
.PHONY: cts grt route finish gds

cts:    $(RESULTS_DIR)/4_cts.def
grt:    $(RESULTS_DIR)/5_1_grt.def
route:  $(RESULTS_DIR)/5_route.def
finish: $(RESULTS_DIR)/6_final.def
gds:    $(RESULTS_DIR)/6_final.gds

CTS_INPUTS    = $(STAMP_DIR)/place.hash tools/flow.mk flow/scripts/cts_repair.tcl \
                flow/scripts/timing_modes.tcl constraints/afc_chip_func.sdc constraints/afc_chip_shift.sdc \
                constraints/afc_chip_spi_release.sdc $(CTS_EXTRA)
GROUTE_INPUTS = $(STAMP_DIR)/cts.hash tools/flow.mk flow/scripts/route_layers.tcl \
                flow/scripts/timing_modes.tcl flow/scripts/sram_inputs.tcl $(GROUTE_EXTRA)
ROUTE_INPUTS  = $(STAMP_DIR)/global_route.hash tools/flow.mk $(ROUTE_EXTRA)
FINISH_INPUTS = $(STAMP_DIR)/route.hash tools/flow.mk
GDS_INPUTS    = $(STAMP_DIR)/finish.hash tools/flow.mk flow/gds_finish.py

$(STAMP_DIR)/cts.hash: $(RESULTS_DIR)/3_place.def FORCE
	$(call stamp,$@,$(CTS_INPUTS),$(call settings_before,Global route))

$(STAMP_DIR)/global_route.hash: $(RESULTS_DIR)/4_cts.def FORCE
	$(call stamp,$@,$(GROUTE_INPUTS),$(call settings_before,Detailed route))

$(STAMP_DIR)/route.hash: $(RESULTS_DIR)/5_1_grt.def FORCE
	$(call stamp,$@,$(ROUTE_INPUTS),$(call settings_before,Finish))

$(STAMP_DIR)/finish.hash: $(RESULTS_DIR)/5_route.def FORCE
	$(call stamp,$@,$(FINISH_INPUTS),$(call settings_before,GDS))

$(STAMP_DIR)/gds.hash: $(RESULTS_DIR)/6_final.def FORCE
	$(call stamp,$@,$(GDS_INPUTS),cat $(FLOW_CONFIG))

$(RESULTS_DIR)/4_cts.def: $(STAMP_DIR)/cts.hash
	$(run_cts)
	$(call write_def,$(RESULTS_DIR)/4_cts.odb,$@)
	$(call save_images,$@,cts)

$(RESULTS_DIR)/5_1_grt.def: $(STAMP_DIR)/global_route.hash
	$(run_global_route)
	$(call write_def,$(RESULTS_DIR)/5_1_grt.odb,$@)

$(RESULTS_DIR)/5_route.def: $(STAMP_DIR)/route.hash
	$(run_route)
	$(call write_def,$(RESULTS_DIR)/5_route.odb,$@)
	$(call save_images,$@,route)

# The final stage writes 6_final.def and 6_final.v itself.
$(RESULTS_DIR)/6_final.def: $(STAMP_DIR)/finish.hash
	$(run_finish)
	touch $@

# The stream of the final DEF with the cell, pad and SRAM layouts, then the
# seal ring and metal fill in the same top cell
$(RESULTS_DIR)/6_final.gds: $(STAMP_DIR)/gds.hash
	$(run_gds_merge)
	$(call gds_finish,$(RESULTS_DIR)/6_1_merged.gds,$@,,,$(if $(call flow_var,FILL_CLOSE_BARS),-rd close_bars="$(call flow_var,FILL_CLOSE_BARS)"))

# ===========================================================================
# Board timing
# ===========================================================================
# Board paths of the TDM, SPI and scan ports and the bounds of the
# asynchronous pins, through the pads at the slow and fast corners, written
# to the hand-off summary. The final layout is timed with sign-off's
# extraction when both exist, else the placed layout with estimated wires.
# The release of spi_cs_n is timed from its own constraints, read after the
# functional ones.
BOARD_TIMING_DEF    ?= $(firstword $(wildcard $(RESULTS_DIR)/6_final.def) $(RESULTS_DIR)/3_place.def)
BOARD_TIMING_SPEF   ?= build/signoff/$(LEVEL)/parasitics
BOARD_TIMING_WORK   ?= build/board_timing
BOARD_TIMING_OUT    ?= doc/board_timing.rst
BOARD_TIMING_JOBS   ?= 2
BOARD_TIMING_CONFIG ?= signoff/$(LEVEL).toml

# Name of the run that built the layout, for the summary. It is empty by
# default, and the summary then names no run, only the hash of the DEF.
# BOARD_TIMING_TRIAL, when set, says that the run is a trial layout whose
# figures the release run will replace.
BOARD_TIMING_RUN     ?=
BOARD_TIMING_TRIAL   ?=
BOARD_TIMING_TITLE   ?= Board timing summary
BOARD_TIMING_COMMAND ?= make board-timing

.PHONY: board-timing
board-timing:
	python3 flow/board_timing.py --def $(BOARD_TIMING_DEF) --spef-dir $(BOARD_TIMING_SPEF) \
	  $(addprefix --overlay func=,$(wildcard constraints/afc_chip_spi_release.sdc)) \
	  --lef $(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS) \
	  --slow-libs $(call flow_var,SLOW_LIB_FILES) --fast-libs $(call flow_var,FAST_LIB_FILES) \
	  --platform-dir $(call flow_var,PLATFORM_DIR) --jobs $(BOARD_TIMING_JOBS) --work $(BOARD_TIMING_WORK) \
	  --config $(BOARD_TIMING_CONFIG) --run "$(BOARD_TIMING_RUN)" $(if $(BOARD_TIMING_TRIAL),--trial) \
	  --title "$(BOARD_TIMING_TITLE)" --command "$(BOARD_TIMING_COMMAND)" --out $(BOARD_TIMING_OUT)

# ===========================================================================
# Power breakdown
# ===========================================================================
# The workload power of the power check split by class, unit, clock gate
# and register, with the clock tree's levels and insertion delay at the
# typical corner, from the level's sign-off folder and final netlist.
# POWER_BEFORE, a sign-off folder and netlist of an earlier run, adds a
# comparison with it. POWER_RUN and POWER_BEFORE_RUN name the runs.
POWER_SIGNOFF_DIR ?= build/signoff/$(LEVEL)
POWER_NETLIST     ?= $(RESULTS_DIR)/6_final.v
POWER_OUT         ?= build/power/power_breakdown.rst
POWER_GATES_OUT   ?= build/power/power_gates.rst
POWER_WORK        ?= build/power
POWER_SUBJECT     ?= the die
POWER_COMMAND     ?= make power-breakdown
POWER_RUN         ?=
POWER_BEFORE      ?=
POWER_BEFORE_RUN  ?=

.PHONY: power-breakdown
power-breakdown:
	python3 flow/power_breakdown.py --signoff $(POWER_SIGNOFF_DIR) --netlist $(POWER_NETLIST) \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE) --before-run "$(POWER_BEFORE_RUN)") \
	  --run "$(POWER_RUN)" --subject "$(POWER_SUBJECT)" --command "$(POWER_COMMAND)" \
	  --threads $(NUM_CORES) --work $(POWER_WORK) --out $(POWER_OUT) --gates-out $(POWER_GATES_OUT)

# ===========================================================================
# Worst paths and clock arrivals
# ===========================================================================
# The routed die with sign-off's extraction: the worst setup endpoints of
# each mode at the slow corner, the worst hold endpoints at the fast corner,
# and the clock arrivals at the flip-flops and SRAMs, for the run records.
PATHS_DEF  ?= $(RESULTS_DIR)/6_final.def
PATHS_SPEF ?= build/signoff/$(LEVEL)/parasitics
PATHS_OUT  ?= build/paths

# A file of flip-flops, one a line, whose data paths are also reported one
# by one, such as those that an ECO added or changed
PATHS_ENDPOINTS ?=

.PHONY: paths
paths:
	mkdir -p $(PATHS_OUT)
	@for run in func:slow:constraints/afc_chip_func.sdc func:fast:constraints/afc_chip_func.sdc \
	            shift:slow:constraints/afc_chip_shift.sdc shift:fast:constraints/afc_chip_shift.sdc; do \
	  IFS=: read mode corner sdc <<< "$$run"; \
	  case $$corner in slow) name=slow_1p08V_125C; libs="$(call flow_var,SLOW_LIB_FILES)";; \
	                   fast) name=fast_1p32V_m40C; libs="$(call flow_var,FAST_LIB_FILES)";; esac; \
	  test -s $(PATHS_SPEF)/$$name.spef || { echo "FAIL: no $(PATHS_SPEF)/$$name.spef"; exit 1; }; \
	  env MODE=$$mode CORNER=$$name DEF_FILE=$(PATHS_DEF) SPEF_FILE=$(PATHS_SPEF)/$$name.spef \
	      ENDPOINT_FILE=$(PATHS_ENDPOINTS) \
	      SDC_FILE=$$sdc SETUP_COUNT=10 HOLD_COUNT=5 LIB_FILES="$$libs" \
	      LEF_FILES="$(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)" \
	    $(LAYOUT_EXE) -exit -no_init -threads 4 flow/scripts/report_paths.tcl \
	    > $(PATHS_OUT)/paths_$${mode}_$$corner.log 2>&1 || { echo "FAIL: see $(PATHS_OUT)/paths_$${mode}_$$corner.log"; exit 1; }; \
	  grep -E '^(func|shift) ' $(PATHS_OUT)/paths_$${mode}_$$corner.log || { echo "FAIL: no report in $(PATHS_OUT)/paths_$${mode}_$$corner.log"; exit 1; }; \
	done | tee $(PATHS_OUT)/paths.txt

# The README's picture of the routed die, from the flow's own image
PICTURE_OUT ?= doc/layout.png

.PHONY: picture
picture:
	convert $(FLOW_BUILD)/afc_chip_route.png -resize 640x640 -colors 64 -strip $(PICTURE_OUT)

# Congestion map of a global route of the built tree, with the flow's
# tracks and layer adjustments
CONGESTION_OUT ?= doc/congestion.png

.PHONY: congestion
congestion: cts
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS_DIR)/4_cts.def IMAGE=$(FLOW_BUILD)/afc_chip_congestion.png \
	    LEF_FILES="$(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)" \
	    TRACKS_TCL=$(call flow_var,MAKE_TRACKS) LAYERS_TCL=$(call flow_var,FASTROUTE_TCL) \
	    MIN_ROUTING_LAYER=$(call flow_var,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_var,MAX_ROUTING_LAYER) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/save_congestion.tcl \
	  > $(LOG_DIR)/congestion_image.log 2>&1
	convert $(FLOW_BUILD)/afc_chip_congestion.png -resize 640x640 -colors 64 -strip $(CONGESTION_OUT)

# Seal ring from the kit's generator, sized to the die, then density fill
# by flow/gds_finish.py: $(1) merged GDS, $(2) final GDS, and optionally
# $(3) the log and $(4) the objects folder of another build, and $(5) more
# options of the fill script
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

define gds_finish
	env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
	  -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(word 3,$(call flow_var,DIE_AREA)) -rd height=$(word 4,$(call flow_var,DIE_AREA)) \
	  -rd output=$(or $(4),$(OBJECTS_DIR))/sealring.gds > $(or $(3),$(LOG_DIR))/6_sealring.log 2>&1
	klayout -b -r flow/gds_finish.py -rd in_gds=$(1) -rd seal_gds=$(or $(4),$(OBJECTS_DIR))/sealring.gds \
	  -rd out_gds=$(2) $(5) > $(or $(3),$(LOG_DIR))/6_gds_finish.log 2>&1
	tail -n 1 $(or $(3),$(LOG_DIR))/6_gds_finish.log
endef

# ===========================================================================
# Whole sign-off
# ===========================================================================
# Each die is built from its committed sources through every stage to the
# filled GDS, then signed off, then held to the project's own checks on the
# final layout. Each step runs even when one before it failed, and the
# target fails if any did. signoff-base does this for the two-lane die,
# signoff21 (chip4/release_2_1/release_2_1.mk) for the four-lane die that
# ships and signoff4 (chip4/chip4.mk) for release 2.0.
.PHONY: signoff signoff-base

# SIGNOFF_ARGS passes options such as --record to the sign-off command.
SIGNOFF_ARGS ?=
OWN_CHECKS    = four-state scan-shift utilization em board-timing check-floorplan check-scan-enable views pad-currents \
                topmetal2-space

# $(1) configuration, $(2) results folder, $(3) sign-off folder, $(4) more
# variables for the own checks
define signoff_run
	@failed=""; \
	signoff run $(1) -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FOUR_STATE_NETLIST=$(2)/6_final.v \
	    UTILIZATION_DEF=$(2)/6_final.def BOARD_TIMING_DEF=$(2)/6_final.def \
	    BOARD_TIMING_SPEF=$(3)/parasitics FLOORPLAN_DEF=$(2)/6_final.def \
	    SCAN_ENABLE_DEF=$(2)/6_final.def EM_IR_DIR=$(3)/ir EM_DEF=$(2)/6_final.def \
	    VIEWS_ODB=$(2)/6_final.odb VIEWS_GDS=$(2)/6_final.gds VIEWS_SIGNOFF_REPORT=$(3)/report.json \
	    TOPMETAL2_GDS=$(2)/6_final.gds \
	    VIEWS_SPEF_DIR=$(3)/parasitics $(4) \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"
endef

# Both dies that ship, each even when the other failed
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-base || failed="$$failed signoff-base"; \
	$(MAKE) --no-print-directory signoff21 || failed="$$failed signoff21"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: both dies, every check passed"

signoff-base: gds
	$(call signoff_run,signoff/$(LEVEL).toml,$(RESULTS_DIR),build/signoff/$(LEVEL),SCAN_STAGE=6_final)

# ===========================================================================
# Rebuild of release 2.0
# ===========================================================================
# Release 2.0's layout is rebuilt from its committed sources to its final
# DEF, which must equal that of its release run W17.
RELEASE_2_0_DEF_SHA256 = 0a4ec09adf36897d93fe2b1d2b60cc1fab7bdd51c34047bb0d3a440eacb54c02
RELEASE_2_0_DEF ?= $(CHIP4_RESULTS)/6_final.def
RELEASE_DEFS     = 2.0:$(RELEASE_2_0_DEF):$(RELEASE_2_0_DEF_SHA256)

.PHONY: rebuild-releases check-release-defs
rebuild-releases:
	@failed=""; \
	$(MAKE) --no-print-directory chip4-finish || failed="$$failed release-2.0"; \
	$(MAKE) --no-print-directory check-release-defs || failed="$$failed DEFs"; \
	if [ -n "$$failed" ]; then echo "make rebuild-releases: failed:$$failed"; exit 1; fi; \
	echo "make rebuild-releases: release 2.0 rebuilt to its recorded DEF"

check-release-defs:
	@failed=0; \
	for release in $(RELEASE_DEFS); do \
	  IFS=: read name def expected <<< "$$release"; \
	  if ! [[ "$$expected" =~ ^[0-9a-f]{64}$$ ]]; then \
	    echo "FAIL: release $$name: no recorded SHA-256 ('$$expected')"; failed=1; continue; fi; \
	  if [ ! -s "$$def" ]; then echo "FAIL: release $$name: no DEF $$def"; failed=1; continue; fi; \
	  hash=$$(sha256sum "$$def" | cut -c1-64); \
	  if [ "$$hash" = "$$expected" ]; then \
	    echo "release $$name: $$def has SHA-256 $${hash:0:16}, as recorded"; \
	  else \
	    echo "FAIL: release $$name: $$def has SHA-256 $${hash:0:16}, not the recorded $${expected:0:16}"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "release DEFs: FAIL"; exit 1; fi; \
	echo "release DEFs: PASS"
