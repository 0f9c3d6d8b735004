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
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

# Parameters of the top that override the RTL defaults, as NAME=VALUE words
# (LANES=2); empty builds the RTL as written
RTL_PARAMETERS ?=

include tools/flow.mk
include tools/eqcheck.mk
include tools/own_checks.mk

.PHONY: synth floorplan place early check-floorplan check-resets timing ci ci-function ci-flow equivalence utilization em FORCE

synth:     $(RESULTS_DIR)/1_synth.odb
floorplan: $(RESULTS_DIR)/2_floorplan.def
place:     $(RESULTS_DIR)/3_place.def

# ===========================================================================
# Stamps
# ===========================================================================
# A stage runs again only when the content of its inputs changes. Its stamp
# holds their hash and gets a new date only when the hash differs. Settings
# count for a stage up to the section of the next one in flow/config.mk.
define stamp
	@mkdir -p $(STAMP_DIR)
	@hash=$$( { sha256sum $(2); $(3); } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(1) 2>/dev/null)" != "$$hash" ]; then echo $$hash > $(1); fi
endef

settings_before = sed '/^\# $(1)$$/,$$d' flow/config.mk

SYNTH_INPUTS     = $(RTL_FILES) constraints/afc_chip_func.sdc tools/synth.tcl tools/flow.mk
FLOORPLAN_INPUTS = $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_2_yosys.sdc tools/flow.mk \
                   $(addprefix flow/scripts/,pad_ring.tcl tracks.tcl route_layers.tcl scan_swap.tcl \
                     macro_place.tcl keepouts.tcl cut_rows.tcl pdn.tcl write_def.tcl save_images.tcl)
PLACE_INPUTS     = $(STAMP_DIR)/floorplan.hash tools/flow.mk \
                   $(filter-out $(addprefix flow/scripts/,$(CHECK_SCRIPTS)),$(wildcard flow/scripts/*.tcl))
CHECK_SCRIPTS    = check_stage.tcl report_timing.tcl write_netlist.tcl write_def.tcl save_images.tcl

$(STAMP_DIR)/synth.hash: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(call settings_before,Floorplan); echo '$(RTL_PARAMETERS)')

$(STAMP_DIR)/floorplan.hash: $(RESULTS_DIR)/1_synth.odb FORCE
	$(call stamp,$@,$(FLOORPLAN_INPUTS),$(call settings_before,Placement))

$(STAMP_DIR)/place.hash: $(RESULTS_DIR)/2_floorplan.def FORCE
	$(call stamp,$@,$(PLACE_INPUTS),cat flow/config.mk)

$(STAMP_DIR)/global_place.hash: $(RESULTS_DIR)/2_floorplan.def FORCE
	$(call stamp,$@,$(PLACE_INPUTS),cat flow/config.mk)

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
	signoff run signoff/afc_chip.toml -j $(NUM_CORES) --early $(RESULTS_DIR)/3_place.def

check-floorplan: place
	$(call check_floorplan,$(RESULTS_DIR)/3_place.def)

define check_floorplan
	python3 flow/check_floorplan.py $(1) --config flow/config.mk \
	  --core $(call flow_var,CORE_AREA) \
	  --lef $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS) $(2)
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
CI_EARLY_DIR = build/signoff/afc_chip.ci_early

ci-flow: $(RESULTS_DIR)/3_3_place_gp.def
	$(call check_stage,func,$(RESULTS_DIR)/3_3_place_gp.odb,constraints/afc_chip_func.sdc)
	$(call check_stage,shift,$(RESULTS_DIR)/3_3_place_gp.odb,constraints/afc_chip_shift.sdc)
	$(check_constraint_logs)
	$(call check_floorplan,$<,--global-placement)
	signoff run signoff/afc_chip.toml -j $(NUM_CORES) --early $< --out $(CI_EARLY_DIR)

# Core utilization of the placed layout, and the outline at the target
UTILIZATION_DEF ?= $(RESULTS_DIR)/3_place.def

utilization: $(if $(filter $(RESULTS_DIR)/3_place.def,$(UTILIZATION_DEF)),place)
	python3 flow/check_utilization.py $(UTILIZATION_DEF) --config flow/config.mk \
	  --core $(call flow_var,CORE_AREA) \
	  --lef $(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)

# DC electromigration of the supply pads and core ring, from the currents
# of the sign-off IR check
EM_IR_DIR ?= build/signoff/afc_chip/ir
EM_DEF    ?= $(RESULTS_DIR)/6_final.def

em:
	python3 flow/check_em.py --ir-dir $(EM_IR_DIR) --def $(EM_DEF) \
	  --tech-lef $(call flow_var,TECH_LEF) --nets VDD VSS

# Model tests, then the lock, design, bench and mutant checks on the RTL
CI_FUNCTION_DIR = build/signoff/afc_chip.ci_function

ci-function:
	python3 -m pytest -q -p no:cacheprovider tests/model
	signoff run signoff/afc_chip.toml -j $(NUM_CORES) --only lock,design,bench,mutants --out $(CI_FUNCTION_DIR)

# Every asynchronous clear of the netlist comes from a reset source
check-resets: synth
	python3 flow/check_resets.py $(RESULTS_DIR)/1_synth.v --liberty $(call flow_var,SLOW_LIB_FILES)

ci: ci-function ci-flow equivalence check-resets four-state
	@echo "ci: 6 passed, 0 failed (model tests, function checks, flow checks, equivalence, reset trace, four-state run)"

# ===========================================================================
# Board timing
# ===========================================================================
# Board paths of the TDM, SPI and scan ports through the pads, at the slow
# and fast corners. The final layout is timed with sign-off's extraction
# when both exist, else the placed layout with estimated wires. The release
# of spi_cs_n is timed from its own constraints, read after the functional
# ones.
BOARD_TIMING_DEF  ?= $(firstword $(wildcard $(RESULTS_DIR)/6_final.def) $(RESULTS_DIR)/3_place.def)
BOARD_TIMING_SPEF ?= build/signoff/afc_chip/parasitics
BOARD_TIMING_OUT  ?= build/board_timing/board_timing.rst

.PHONY: board-timing
board-timing:
	python3 flow/board_timing.py --def $(BOARD_TIMING_DEF) --spef-dir $(BOARD_TIMING_SPEF) \
	  $(addprefix --overlay func=,$(wildcard constraints/afc_chip_spi_release.sdc)) \
	  --lef $(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS) \
	  --slow-libs $(call flow_var,SLOW_LIB_FILES) --fast-libs $(call flow_var,FAST_LIB_FILES) \
	  --platform-dir $(call flow_var,PLATFORM_DIR) --jobs 2 --out $(BOARD_TIMING_OUT)
