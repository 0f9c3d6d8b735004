# ---------------------------------------------------------------------------
# flow.mk : synthesis and layout tool calls of the flow
# ---------------------------------------------------------------------------

# ===========================================================================
# Tools
# ===========================================================================
SYNTH_EXE  := $(shell command -v gatesyn)
LAYOUT_EXE := $(shell command -v laypnr)

# laypnr runs the stages of OpenROAD-flow-scripts in place of openroad.
# Stage targets are the flow's do- targets, so that the stamps of the
# Makefile, not file dates, decide what runs.
ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
       RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) LOG_DIR=$(LOG_DIR) \
       OBJECTS_DIR=$(OBJECTS_DIR) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
       PNR_TOOL=laypnr

# gatesyn reads the constraints itself, and they source the sign-off
# helper for port budgets.
SIGNOFF_SDC_DIR ?= /opt/signoff

# ===========================================================================
# Synthesis
# ===========================================================================
# tools/synth.tcl writes the netlist under the flow's file name, and the
# flow's own synthesis step then only loads it into a database. Sign-off
# reads the netlist as 1_synth.v.
define run_synthesis
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	env DESIGN_NAME=afc_chip VERILOG_FILES="$(abspath $(RTL_FILES))" \
	    SDC_FILE=$(CURDIR)/constraints/afc_chip_func.sdc SDC_DIR=$(SIGNOFF_SDC_DIR) \
	    SYNTH_KEEP_MODULES="$(call flow_var,SYNTH_KEEP_MODULES)" \
	    SYNTH_LIB_FILES="$(call flow_var,SLOW_LIB_FILES)" \
	    DONT_USE_CELLS="$(call flow_var,DONT_USE_CELLS)" \
	    TECH_LEF=$(call flow_var,TECH_LEF) SC_LEF=$(call flow_var,SC_LEF) \
	    NUM_CORES=$(NUM_CORES) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) \
	  $(SYNTH_EXE) tools/synth.tcl 2>&1 | tee $(LOG_DIR)/1_2_synth.log; test $${PIPESTATUS[0]} -eq 0
	cp constraints/afc_chip_func.sdc $(RESULTS_DIR)/1_2_yosys.sdc
	cp $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_synth.v
	$(ORFS) do-1_synth
endef

# A variable as the flow sees it, platform settings included
flow_var = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

# ===========================================================================
# Layout
# ===========================================================================
# laypnr's databases are read back only by laypnr, so every stage is also
# written as DEF for openroad's pictures and for sign-off.
define write_def
	env ODB_FILE=$(1) DEF_FILE=$(2) $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES) \
	  flow/scripts/write_def.tcl > $(LOG_DIR)/$(notdir $(2)).log 2>&1
endef

run_floorplan = $(ORFS) do-floorplan
run_place     = $(ORFS) do-place
