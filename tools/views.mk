# ---------------------------------------------------------------------------
# views.mk : hand-off views of the die and their read-back
# ---------------------------------------------------------------------------

.PHONY: views views-write views-check

# The views are written from the routed database and the final GDS as they
# stand; make gds builds those. Nothing here starts a stage of the flow.
VIEWS_DIR     ?= build/views
VIEWS_ODB     ?= $(RESULTS_DIR)/6_final.odb
VIEWS_GDS     ?= $(RESULTS_DIR)/6_final.gds
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_THREADS ?= 4

# The run of the run table that built the layout, named in the record. Set
# it to the new run's name whenever the layout is built again.
VIEWS_RUN ?= N11

# Corners of the sign-off configuration; each takes the flow's Liberty of
# its kind (slow, typ, fast)
VIEWS_CORNERS := $(shell python3 -c 'import tomllib; \
  print(" ".join(c["name"] for c in tomllib.load(open("signoff/afc_chip.toml", "rb"))["corner"]))' 2>/dev/null)
VIEWS_MODES    = func shift

corner_libs = $(call flow_var,$(shell echo $(firstword $(subst _, ,$(1))) | tr a-z A-Z)_LIB_FILES)

views: views-write
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_DIR)

# ===========================================================================
# Views
# ===========================================================================
# One laypnr session writes the abstract, both netlists and the parasitics,
# then one session a corner writes the timing model. The model's constraints
# are the functional ones without set_driving_cell.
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
	@test -n "$(VIEWS_CORNERS)" || { echo "FAIL: no corners read from signoff/afc_chip.toml"; exit 1; }
	@test "$(abspath $(VIEWS_DIR))" != "$(abspath $(RESULTS_DIR))" || { echo "FAIL: VIEWS_DIR is the flow's results"; exit 1; }
	@for file in $(VIEWS_ODB) $(VIEWS_GDS); do \
	  test -s $$file || { echo "FAIL: no $$file; make gds builds it"; exit 1; }; \
	done
	rm -rf $(VIEWS_WORK)
	rm -f $(VIEWS_DIR)/afc_chip*
	mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/afc_chip.gds
	cp constraints/afc_chip_func.sdc $(VIEWS_DIR)/afc_chip_func.sdc
	cp constraints/afc_chip_shift.sdc $(VIEWS_DIR)/afc_chip_shift.sdc
	sed '/^[[:space:]]*set_driving_cell/d' constraints/afc_chip_func.sdc > $(VIEWS_WORK)/model_func.sdc
	@! grep -n set_driving_cell $(VIEWS_WORK)/model_func.sdc || { echo "FAIL: set_driving_cell left in the model's constraints"; exit 1; }
	env ODB_FILE=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) ABSTRACT_FILE=$(VIEWS_WORK)/abstract.lef \
	    NETLIST_FILE=$(VIEWS_DIR)/afc_chip.v PG_NETLIST_FILE=$(VIEWS_DIR)/afc_chip.pg.v \
	    RCX_RULES=$(call flow_var,RCX_RULES) CORNERS="$(VIEWS_CORNERS)" \
	  $(LAYOUT_EXE) -exit -no_init -threads $(VIEWS_THREADS) flow/scripts/write_views.tcl \
	  > $(VIEWS_WORK)/write_views.log 2>&1 \
	  || { echo "FAIL: views not written, see $(VIEWS_WORK)/write_views.log"; exit 1; }
	python3 flow/write_lef.py $(VIEWS_WORK)/abstract.lef --out $(VIEWS_DIR)/afc_chip.lef
	$(foreach corner,$(VIEWS_CORNERS),$(call write_model,$(corner)))
	cd $(VIEWS_DIR) && sha256sum afc_chip* > MANIFEST.sha256
	@echo "views: written to $(VIEWS_DIR) from $(VIEWS_ODB)"

# ===========================================================================
# Read-back
# ===========================================================================
# Each view is read once by the tool that uses it: the netlist with the
# parasitics, the kit's Liberty and each mode's constraints in sta at every
# corner, each timing model in sta, the abstract in openroad and the GDS in
# KLayout. flow/views_check.py compares the results with sign-off's last
# whole run and with the pinout, and writes the record.
VIEWS_SIGNOFF_REPORT ?= build/signoff/afc_chip/report.json

# Worst slack may differ from sign-off's by these margins (ns). Sign-off
# extracts in openroad and scales capacitance by 1.12 at slow and 0.88 at
# fast, and the kit's rules give the router one nominal corner. The long
# wires of the scan_en tree gained 0.35 ns of setup slack from that at slow.
VIEWS_SETUP_MARGIN ?= 0.4
VIEWS_HOLD_MARGIN  ?= 0.05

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
	  --signoff-report $(VIEWS_SIGNOFF_REPORT) --pinout doc/pinout.rst --die $(call flow_var,DIE_AREA) \
	  --setup-margin $(VIEWS_SETUP_MARGIN) --hold-margin $(VIEWS_HOLD_MARGIN) --arc-margin $(VIEWS_ARC_MARGIN) \
	  --run "$(VIEWS_RUN)" --layout $(VIEWS_ODB) --record $(VIEWS_DIR)/views_check.txt
