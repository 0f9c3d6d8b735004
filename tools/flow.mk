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
       DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) \
       RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) LOG_DIR=$(LOG_DIR) \
       OBJECTS_DIR=$(OBJECTS_DIR) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
       PNR_TOOL=laypnr

# ===========================================================================
# Synthesis
# ===========================================================================
# tools/synth.tcl writes the netlist under the flow's file name, and the
# flow's own synthesis step then only loads it into a database. Sign-off
# reads the netlist as 1_synth.v.
define run_synthesis
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	env DESIGN_NAME=afc_chip VERILOG_FILES="$(abspath $(RTL_FILES))" \
	    RTL_PARAMETERS="$(RTL_PARAMETERS)" \
	    SDC_FILE=$(CURDIR)/constraints/afc_chip_func.sdc \
	    SYNTH_KEEP_MODULES="$(call flow_var,SYNTH_KEEP_MODULES)" \
	    SYNTH_DONT_TOUCH="$(call flow_var,SYNTH_DONT_TOUCH)" \
	    SYNTH_LIB_FILES="$(call flow_var,SLOW_LIB_FILES)" \
	    DONT_USE_CELLS="$(call flow_var,DONT_USE_CELLS)" \
	    CLOCK_GATE_CELL="$(call flow_var,CLOCK_GATE_CELL)" \
	    CLOCK_GATE_MAX_BITS="$(call flow_var,CLOCK_GATE_MAX_BITS)" \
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

run_global_place = $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# laypnr's tree builder bounds skew only when -max_skew is given;
# flow/config.mk adds these flags to the tree's command.
run_cts          = $(ORFS) do-cts CTS_SKEW_ARGS="-max_skew 0.3"
run_global_route = $(ORFS) do-5_1_grt
run_route        = $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
run_finish       = $(ORFS) do-finish
run_gds_merge    = $(ORFS) do-gds

# A stage's netlist as Verilog, without the ports that $(3) names
define write_netlist
	env ODB_FILE=$(1) NETLIST_FILE=$(2) REMOVE_PORTS="$(3)" $(LAYOUT_EXE) -exit -no_init \
	  -threads $(NUM_CORES) flow/scripts/write_netlist.tcl > $(LOG_DIR)/$(notdir $(2)).log 2>&1
endef

# ===========================================================================
# Checks
# ===========================================================================
# Supplies and constraints of a placed database in one mode:
# $(1) mode, $(2) database, $(3) constraints
define check_stage
	env MODE=$(1) ODB_FILE=$(2) SDC_FILE=$(CURDIR)/$(3) \
	    LIB_FILES="$(call flow_var,SLOW_LIB_FILES)" REPORT_FILE=$(REPORTS_DIR)/check_setup_$(1).txt \
	  $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES) flow/scripts/check_stage.tcl \
	  2>&1 | tee $(LOG_DIR)/check_stage_$(1).log; test $${PIPESTATUS[0]} -eq 0
endef

# Timing of a placed DEF at the slow corner: $(1) mode, $(2) DEF, $(3) constraints
define report_timing
	env MODE=$(1) DEF_FILE=$(2) SDC_FILE=$(CURDIR)/$(3) PLATFORM_DIR=$(call flow_var,PLATFORM_DIR) \
	    LEF_FILES="$(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)" \
	    LIB_FILES="$(call flow_var,SLOW_LIB_FILES)" \
	  $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES) flow/scripts/report_timing.tcl \
	  > $(REPORTS_DIR)/timing_$(1).txt 2>&1
	grep '^timing $(1):' $(REPORTS_DIR)/timing_$(1).txt
endef

# A constraint that matches nothing: synthesis warns with SDC-002, and the
# layout tool's timer with STA warnings that an object is not found or that
# a command does nothing. The exceptions that the scan swap drops with the
# old flip-flops (STA-3294, STA-3465, STA-3139) are read again after it.
SDC_MISMATCH = \[SDC-002\]|\[WARNING STA-[0-9]+\] .*(not found|does nothing)

define check_constraint_logs
	@logs="$(LOG_DIR)/1_2_synth.log $(wildcard $(LOG_DIR)/2_*floorplan*.log $(LOG_DIR)/3_[123]_place*.log) \
	       $(LOG_DIR)/check_stage_func.log $(LOG_DIR)/check_stage_shift.log"; \
	for log in $$logs; do \
	  test -s $$log || { echo "FAIL: no log $$log"; exit 1; }; \
	done; \
	grep -E -H '$(SDC_MISMATCH)' $$logs; status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL: a constraint matches nothing"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "FAIL: the logs could not be searched"; exit 1; fi; \
	echo "constraint logs: PASS, every constraint matches"
endef
