# ---------------------------------------------------------------------------
# eqcheck.mk : last netlist of the CI flow against the RTL
# ---------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.
# EQUIVALENCE_DIR names the folder without the tool, for a release's make
# variables.
EQCHECK_EXE     := $(shell command -v eqcheck)
EQUIVALENCE_DIR ?= build/$(if $(filter afc_chip,$(LEVEL)),eqcheck,eqcheck_$(LEVEL))
EQCHECK_DIR     ?= $(shell realpath -m $(EQUIVALENCE_DIR))
EQCHECK_INPUT  = $(EQCHECK_DIR)/in
EQCHECK_STAGE ?= $(RESULTS_DIR)/3_3_place_gp

# The RTL, the synthesis hints and the stage that writes the netlist
EQCHECK_RTL_FILES ?= $(RTL_FILES)
EQCHECK_HINTS     ?= $(RESULTS_DIR)/synth_hints
EQCHECK_PREREQ    ?= $(EQCHECK_STAGE).def
EQCHECK_JOB       ?= tools/eqcheck_job.yaml

# The reference is read with every library, and the job with the standard
# cells and SRAMs only, since the pads have models
EQCHECK_REF_LIBS = $(call flow_var,SLOW_LIB_FILES)
EQCHECK_LIBS     = $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(EQCHECK_REF_LIBS))

.PHONY: equivalence

# The netlist is the globally placed database after the scan swap, written
# anew. The reference is the RTL with the same parameters, with every pad
# kept as the netlist keeps them, and neither has the scan outputs.
equivalence: $(EQCHECK_PREREQ)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_INPUT)
	$(call write_netlist,$(EQCHECK_STAGE).odb,$(EQCHECK_INPUT)/netlist.v,scan_out*)
	$(SYNTH_EXE) ref --top afc_chip $(addprefix -G ,$(RTL_PARAMETERS)) \
	  $(addprefix --lib ,$(EQCHECK_REF_LIBS)) --all-boxes --remove-port scan_out \
	  --findings $(EQCHECK_INPUT)/findings.txt -o $(EQCHECK_INPUT)/reference.v \
	  $(abspath $(EQCHECK_RTL_FILES)) > $(EQCHECK_DIR)/reference.log 2>&1
	cp tools/eqcheck_pads.v $(EQCHECK_INPUT)/pads.v
	cp -r $(EQCHECK_HINTS) $(EQCHECK_INPUT)/hints
	libs="$(foreach lib,$(EQCHECK_LIBS),'$(lib)')"; \
	sed -e "s|@LIBERTY@|$$(echo $$libs | sed 's/ /, /g')|" -e 's|@THREADS@|$(NUM_CORES)|' \
	  $(EQCHECK_JOB) > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -n 1 run.log | cut -c1-400; \
	if [ $$status -ne 0 ]; then echo "FAIL: eqcheck exit $$status, see $(EQCHECK_DIR)/eqcheck.log"; exit 1; fi

# ===========================================================================
# Release 2.1 against release 2.0
# ===========================================================================
# With scan_en high every clock gate of both releases is open, so the RTL
# of release 2.1 must then act exactly as that of release 2.0. Each release
# is synthesized with 2.0's settings but without inferred clock gates,
# because synthesis ties their test enables low until the scan swap joins
# them to scan_en. The claim is taken in three steps, each with scan_en
# held high: 2.1's netlist against 2.1's RTL and 2.0's netlist against
# 2.0's RTL, which the hints of their own synthesis lead through the
# arithmetic, and the two netlists against each other.
RELEASE21_EQ_BUILD = $(shell realpath -m build)/chip4_release_2_1/equivalence_2_0
RELEASE21_EQ_2_1   = $(RELEASE21_EQ_BUILD)/flow_2_1/results
RELEASE21_EQ_2_0   = $(RELEASE21_EQ_BUILD)/flow_2_0/results
RELEASE21_EQ_JOB   = tools/eqcheck_release21_job.yaml

.PHONY: release21-equivalence-2-0 release21-ungated-synth release21-netlists
release21-equivalence-2-0:
	+$(MAKE) --no-print-directory $(CHIP4_VARS) DESIGN_JSON=chip4/release_2_1/design.json \
	  FLOW_BUILD=$(RELEASE21_EQ_BUILD)/flow_2_1 release21-ungated-synth
	+$(MAKE) --no-print-directory $(CHIP4_VARS) FLOW_BUILD=$(RELEASE21_EQ_BUILD)/flow_2_0 release21-ungated-synth
	+$(MAKE) --no-print-directory $(CHIP4_VARS) DESIGN_JSON=chip4/release_2_1/design.json \
	  FLOW_BUILD=$(RELEASE21_EQ_BUILD)/flow_2_1 equivalence \
	  EQCHECK_STAGE=$(RELEASE21_EQ_2_1)/1_synth EQCHECK_PREREQ= EQCHECK_HINTS=$(RELEASE21_EQ_2_1)/synth_hints \
	  EQCHECK_DIR=$(RELEASE21_EQ_BUILD)/rtl_2_1 EQCHECK_JOB=$(RELEASE21_EQ_JOB)
	+$(MAKE) --no-print-directory $(CHIP4_VARS) FLOW_BUILD=$(RELEASE21_EQ_BUILD)/flow_2_0 equivalence \
	  EQCHECK_STAGE=$(RELEASE21_EQ_2_0)/1_synth EQCHECK_PREREQ= EQCHECK_HINTS=$(RELEASE21_EQ_2_0)/synth_hints \
	  EQCHECK_DIR=$(RELEASE21_EQ_BUILD)/rtl_2_0 EQCHECK_JOB=$(RELEASE21_EQ_JOB)
	+$(MAKE) --no-print-directory $(CHIP4_VARS) FLOW_BUILD=$(RELEASE21_EQ_BUILD)/flow_2_0 release21-netlists

# Synthesis of the design file's RTL as run_synthesis does it, with no
# clock gate cell, into a folder of this check alone
release21-ungated-synth:
	@case "$(FLOW_BUILD)" in $(RELEASE21_EQ_BUILD)/*) ;; \
	  *) echo "FAIL: $(FLOW_BUILD) is not a folder of this check"; exit 1;; esac
	rm -rf $(FLOW_BUILD)
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	env DESIGN_NAME=afc_chip VERILOG_FILES="$(abspath $(RTL_FILES))" \
	    RTL_PARAMETERS="$(RTL_PARAMETERS)" \
	    SDC_FILE=$(CURDIR)/constraints/afc_chip_func.sdc \
	    SYNTH_KEEP_MODULES="$(call flow_var,SYNTH_KEEP_MODULES)" \
	    SYNTH_DONT_TOUCH="$(call flow_var,SYNTH_DONT_TOUCH)" \
	    SYNTH_LIB_FILES="$(call flow_var,SLOW_LIB_FILES)" \
	    DONT_USE_CELLS="$(call flow_var,DONT_USE_CELLS)" CLOCK_GATE_CELL= \
	    TECH_LEF=$(call flow_var,TECH_LEF) SC_LEF=$(call flow_var,SC_LEF) \
	    NUM_CORES=$(NUM_CORES) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) \
	  $(SYNTH_EXE) tools/synth.tcl > $(LOG_DIR)/1_2_synth.log 2>&1 \
	  || { echo "FAIL: synthesis, see $(LOG_DIR)/1_2_synth.log"; exit 1; }
	cp constraints/afc_chip_func.sdc $(RESULTS_DIR)/1_2_yosys.sdc
	cp $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_synth.v
	$(ORFS) do-1_synth > $(LOG_DIR)/1_synth_load.log 2>&1 \
	  || { echo "FAIL: netlist load, see $(LOG_DIR)/1_synth_load.log"; exit 1; }
	@echo "$(DESIGN_JSON): $$(grep -c '^ *sg13g2_slgcp' $(RESULTS_DIR)/1_synth.v) clock gate cells"

# The netlist of 2.0 is the golden and that of 2.1 the candidate, both
# without the scan outputs.
RELEASE21_NETLISTS_DIR = $(RELEASE21_EQ_BUILD)/netlists

release21-netlists:
	rm -rf $(RELEASE21_NETLISTS_DIR)
	mkdir -p $(RELEASE21_NETLISTS_DIR)/in
	$(call write_netlist,$(RELEASE21_EQ_2_0)/1_synth.odb,$(RELEASE21_NETLISTS_DIR)/in/golden.v,scan_out*)
	$(call write_netlist,$(RELEASE21_EQ_2_1)/1_synth.odb,$(RELEASE21_NETLISTS_DIR)/in/candidate.v,scan_out*)
	cp tools/eqcheck_pads.v $(RELEASE21_NETLISTS_DIR)/in/pads.v
	libs="$(foreach lib,$(EQCHECK_LIBS),'$(lib)')"; \
	sed -e "s|@LIBERTY@|$$(echo $$libs | sed 's/ /, /g')|" -e 's|@THREADS@|$(NUM_CORES)|' \
	  tools/eqcheck_release21_netlists.yaml > $(RELEASE21_NETLISTS_DIR)/job.yaml
	cd $(RELEASE21_NETLISTS_DIR) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -n 1 run.log | cut -c1-400; \
	if [ $$status -ne 0 ]; then echo "FAIL: eqcheck exit $$status, see $(RELEASE21_NETLISTS_DIR)/eqcheck.log"; exit 1; fi
