# ---------------------------------------------------------------------------
# views.mk : hand-off views of the die and their read-back
# ---------------------------------------------------------------------------

.PHONY: views views-write views-check

# The views are written from the routed database, the final GDS and
# sign-off's extraction as they stand; make gds and make signoff build
# them. Nothing here starts a stage of the flow or a sign-off run.
VIEWS_DIR     ?= build/views
VIEWS_ODB     ?= $(RESULTS_DIR)/6_final.odb
VIEWS_DEF     ?= $(VIEWS_ODB:.odb=.def)
VIEWS_GDS     ?= $(RESULTS_DIR)/6_final.gds
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_THREADS ?= 4

# Sign-off's folder of the layout, with its report and its extraction of
# each corner (CORNER.spef)
VIEWS_SIGNOFF_DIR    ?= build/signoff/$(LEVEL)
VIEWS_SIGNOFF_REPORT ?= $(VIEWS_SIGNOFF_DIR)/report.json
VIEWS_SPEF_DIR       ?= $(VIEWS_SIGNOFF_DIR)/parasitics

# Name of the run that built the layout, for the record. It is empty by
# default, and the record then names no run, only the hash of the DEF.
VIEWS_RUN ?=

# Corners of the sign-off configuration; each takes the flow's Liberty of
# its kind (slow, typ, fast)
VIEWS_CONFIG  ?= signoff/$(LEVEL).toml
VIEWS_CORNERS := $(shell python3 -c 'import sys, tomllib; \
  print(" ".join(c["name"] for c in tomllib.load(open(sys.argv[1], "rb"))["corner"]))' $(VIEWS_CONFIG) 2>/dev/null)
VIEWS_MODES    = func shift

corner_libs = $(call flow_var,$(shell echo $(firstword $(subst _, ,$(1))) | tr a-z A-Z)_LIB_FILES)

views: views-write
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_DIR)

# ===========================================================================
# Views
# ===========================================================================
# One laypnr session writes the abstract and both netlists, then one session
# a corner writes the timing model. The model's constraints are the
# functional ones without set_driving_cell. Each corner's parasitics are
# sign-off's own extraction of it, so that integration times with the RC
# that sign-off timed (maximum at slow, minimum at fast).
define write_model
	env CORNER=$(1) LIB_FILES="$(call corner_libs,$(1))" ODB_FILE=$(VIEWS_ODB) \
	    SDC_FILE=$(VIEWS_WORK)/model_func.sdc SPEF_FILE=$(VIEWS_DIR)/afc_chip_$(1).spef \
	    LIBERTY_FILE=$(VIEWS_DIR)/afc_chip_$(1).lib \
	  $(LAYOUT_EXE) -exit -no_init -threads $(VIEWS_THREADS) flow/scripts/write_views_liberty.tcl \
	  > $(VIEWS_WORK)/liberty_$(1).log 2>&1 \
	  || { echo "FAIL: no timing model at $(1), see $(VIEWS_WORK)/liberty_$(1).log"; exit 1; }
	grep '^views $(1):' $(VIEWS_WORK)/liberty_$(1).log

endef

views-write:
	@test -n "$(VIEWS_CORNERS)" || { echo "FAIL: no corners read from $(VIEWS_CONFIG)"; exit 1; }
	@for folder in $(RESULTS_DIR) $(dir $(VIEWS_ODB)) $(VIEWS_SPEF_DIR); do \
	  test "$$(realpath -m $(VIEWS_DIR))" != "$$(realpath -m $$folder)" || { echo "FAIL: VIEWS_DIR is $$folder, an input folder"; exit 1; }; \
	done
	@for file in $(VIEWS_ODB) $(VIEWS_GDS); do \
	  test -s $$file || { echo "FAIL: no $$file; make gds builds it"; exit 1; }; \
	done
	@for corner in $(VIEWS_CORNERS); do \
	  spef=$(VIEWS_SPEF_DIR)/$$corner.spef; \
	  test -s $$spef || { echo "FAIL: no extraction of corner $$corner, $$spef is missing or empty; make signoff writes it"; exit 1; }; \
	done
	rm -rf $(VIEWS_WORK)
	rm -f $(VIEWS_DIR)/afc_chip*
	mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/afc_chip.gds
	cp constraints/afc_chip_func.sdc $(VIEWS_DIR)/afc_chip_func.sdc
	cp constraints/afc_chip_shift.sdc $(VIEWS_DIR)/afc_chip_shift.sdc
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_SPEF_DIR)/$$corner.spef $(VIEWS_DIR)/afc_chip_$$corner.spef || exit 1; done
	sed '/^[[:space:]]*set_driving_cell/d' constraints/afc_chip_func.sdc > $(VIEWS_WORK)/model_func.sdc
	@! grep -n set_driving_cell $(VIEWS_WORK)/model_func.sdc || { echo "FAIL: set_driving_cell left in the model's constraints"; exit 1; }
	env ODB_FILE=$(VIEWS_ODB) ABSTRACT_FILE=$(VIEWS_WORK)/abstract.lef \
	    NETLIST_FILE=$(VIEWS_DIR)/afc_chip.v PG_NETLIST_FILE=$(VIEWS_DIR)/afc_chip.pg.v \
	  $(LAYOUT_EXE) -exit -no_init -threads $(VIEWS_THREADS) flow/scripts/write_views.tcl \
	  > $(VIEWS_WORK)/write_views.log 2>&1 \
	  || { echo "FAIL: views not written, see $(VIEWS_WORK)/write_views.log"; exit 1; }
	python3 flow/write_lef.py $(VIEWS_WORK)/abstract.lef --out $(VIEWS_DIR)/afc_chip.lef
	$(foreach corner,$(VIEWS_CORNERS),$(call write_model,$(corner)))
	cd $(VIEWS_DIR) && sha256sum afc_chip* > MANIFEST.sha256
	@echo "views: written to $(VIEWS_DIR) from $(VIEWS_ODB) and $(VIEWS_SPEF_DIR)"

# ===========================================================================
# Read-back
# ===========================================================================
# Each view is read once by the tool that uses it: the netlist with the
# parasitics, the kit's Liberty and each mode's constraints in sta at every
# corner, each timing model in sta, the abstract in openroad and the GDS in
# KLayout. flow/views_check.py compares the results with sign-off's last
# whole run and with the pinout, and writes the record.

# The views carry sign-off's own extraction, so their slack must equal
# sign-off's. The margins (ns) only cover the rounding of the read-back.
VIEWS_SETUP_MARGIN ?= 0.001
VIEWS_HOLD_MARGIN  ?= 0.001

# A model's clock-to-output arc may differ from flat timing by this much
# (ns). Flat timing takes the model's own constraints here.
VIEWS_ARC_MARGIN ?= 0.02
VIEWS_ARC_PORTS   = tdm_mic_out spi_miso

# $(1) mode or model, $(2) corner, $(3) constraints
define read_timing
env MODE=$(1) CORNER=$(2) LIB_FILES="$(call corner_libs,$(2))" NETLIST_FILE=$(VIEWS_DIR)/afc_chip.v \
    SPEF_FILE=$(VIEWS_DIR)/afc_chip_$(2).spef SDC_FILES=$(abspath $(3)) \
    ARRIVAL_PORTS="$(if $(filter model,$(1)),$(VIEWS_ARC_PORTS))" \
  sta -no_init -no_splash -threads 1 -exit flow/scripts/read_back_timing.tcl \
  > $(VIEWS_WORK)/check_timing_$(1)_$(2).log 2>&1 &
endef

define read_model
env CORNER=$(1) LIBERTY_FILE=$(VIEWS_DIR)/afc_chip_$(1).lib SDC_FILE=$(VIEWS_WORK)/model_func.sdc \
    WORK_DIR=$(VIEWS_WORK) ARRIVAL_PORTS="$(VIEWS_ARC_PORTS)" \
  sta -no_init -no_splash -threads 1 -exit flow/scripts/read_back_liberty.tcl \
  > $(VIEWS_WORK)/check_liberty_$(1).log 2>&1 &
endef

views-check:
	@test -d $(VIEWS_WORK) || { echo "FAIL: no views in $(VIEWS_DIR); make views writes them"; exit 1; }
	rm -f $(VIEWS_WORK)/check_*.log
	env TECH_LEF=$(call flow_var,TECH_LEF) LEF_FILE=$(VIEWS_DIR)/afc_chip.lef \
	  openroad -exit -no_init -no_splash -threads 1 flow/scripts/read_back_lef.tcl \
	  > $(VIEWS_WORK)/check_lef.log 2>&1 || true
	$(foreach corner,$(VIEWS_CORNERS),$(call read_model,$(corner))) wait
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	  $(call read_timing,$(mode),$(corner),$(VIEWS_DIR)/afc_chip_$(mode).sdc)) wait;)
	$(foreach corner,$(VIEWS_CORNERS),$(call read_timing,model,$(corner),$(VIEWS_WORK)/model_func.sdc)) wait
	python3 flow/views_check.py --views $(VIEWS_DIR) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) \
	  --signoff-report $(VIEWS_SIGNOFF_REPORT) --pinout $(PINOUT_DOC) --die $(call flow_var,DIE_AREA) \
	  --setup-margin $(VIEWS_SETUP_MARGIN) --hold-margin $(VIEWS_HOLD_MARGIN) --arc-margin $(VIEWS_ARC_MARGIN) \
	  --spef-dir $(VIEWS_SPEF_DIR) --max-rc $(filter slow%,$(VIEWS_CORNERS)) --min-rc $(filter fast%,$(VIEWS_CORNERS)) \
	  --run "$(VIEWS_RUN)" --layout $(VIEWS_ODB) --def $(VIEWS_DEF) --record $(VIEWS_DIR)/views_check.txt
