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

# The RTL, the synthesis hints and the stage that writes the netlist; the
# ECO's synthesis sets all three for the new RTL
EQCHECK_RTL_FILES ?= $(RTL_FILES)
EQCHECK_HINTS     ?= $(RESULTS_DIR)/synth_hints
EQCHECK_PREREQ    ?= $(EQCHECK_STAGE).def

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
	  tools/eqcheck_job.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -n 1 run.log | cut -c1-400; \
	if [ $$status -ne 0 ]; then echo "FAIL: eqcheck exit $$status, see $(EQCHECK_DIR)/eqcheck.log"; exit 1; fi

# The netlist of the new RTL of release 1.1 (eco/eco.mk), proved equal to
# that RTL as CI does for release 1.0
.PHONY: eco-equivalence
eco-equivalence: eco-synth
	$(MAKE) --no-print-directory equivalence EQCHECK_STAGE=$(ECO_RESULTS)/1_synth \
	  EQCHECK_PREREQ=$(ECO_RESULTS)/1_synth.v EQCHECK_RTL_FILES="$(ECO_RTL_FILES)" \
	  EQCHECK_HINTS=$(ECO_RESULTS)/synth_hints EQCHECK_DIR=$(shell realpath -m build)/eqcheck_eco

# The netlist of the new RTL of release 1.2 (eco/metal/metal.mk), proved
# equal to that RTL in the same way
.PHONY: metal-equivalence
metal-equivalence: metal-synth
	$(MAKE) --no-print-directory equivalence EQCHECK_STAGE=$(METAL_RESULTS)/1_synth \
	  EQCHECK_PREREQ=$(METAL_RESULTS)/1_synth.v EQCHECK_RTL_FILES="$(METAL_RTL_FILES)" \
	  EQCHECK_HINTS=$(METAL_RESULTS)/synth_hints EQCHECK_DIR=$(shell realpath -m build)/eqcheck_metal
