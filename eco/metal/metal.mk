# ---------------------------------------------------------------------------
# metal.mk : release 1.2 as a metal-only ECO on release 1.1
# ---------------------------------------------------------------------------

.PHONY: metal-synth

# ===========================================================================
# Synthesis of the new RTL
# ===========================================================================
# The settings of release 1.0, in a flow folder of its own
metal-synth: $(METAL_RESULTS)/1_synth.v

$(METAL_RESULTS)/1_synth.v: $(METAL_SRC)/.patched FORCE
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(METAL_FLOW) RTL_FILES="$(METAL_RTL_FILES)"

# The flow's stages with the folders of release 1.2
METAL_ORFS = $(ORFS) RESULTS_DIR=$(METAL_RESULTS) LOG_DIR=$(METAL_FLOW)/logs \
             REPORTS_DIR=$(METAL_FLOW)/reports OBJECTS_DIR=$(METAL_FLOW)/objects

# As in eco/eco.mk, the layout rules stand only in the main make.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(METAL_FLOW)))

# ===========================================================================
# Start layout
# ===========================================================================
# The routed and filled layout of release 1.1, rebuilt from the committed
# sources by the stages of eco/eco.mk. Release 1.1's run W10 made this DEF.
METAL_BASE_DEF_SHA256 = ce1de8bf877ae06740b6cc26c127d2f041b91a506f31c3a106c9344054ee9007

$(METAL_RESULTS)/6m_0_base.odb: $(ECO_RESULTS)/6_final.def
	@mkdir -p $(METAL_RESULTS) $(METAL_FLOW)/logs $(METAL_FLOW)/reports $(METAL_FLOW)/objects
	@hash=$$(sha256sum $< | cut -c1-64); \
	if [ "$$hash" != "$(METAL_BASE_DEF_SHA256)" ]; then \
	  echo "FAIL: $< has SHA-256 $$hash, not release 1.1's $(METAL_BASE_DEF_SHA256)"; exit 1; fi
	@echo "metal ECO start: $< equals release 1.1's layout"
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6m_0_base.sdc
	cp $(ECO_RESULTS)/6_final.odb $@

# ===========================================================================
# Pin edits
# ===========================================================================
# The changed endpoints and added registers of the new netlist, made from
# routed nets and the spare cells
$(METAL_RESULTS)/metal_edits.tcl: $(METAL_RESULTS)/6m_0_base.odb $(METAL_RESULTS)/1_synth.v \
    flow/eco_spares_map.py flow/eco_cones.py
	python3 flow/eco_spares_map.py --old $(ECO_RESULTS)/1_synth.v --new $(METAL_RESULTS)/1_synth.v \
	  --layout $(ECO_RESULTS)/6_final.v --def $(ECO_RESULTS)/6_final.def \
	  --chains $(ECO_RESULTS)/scan_chains.txt --liberty $(call flow_var,SLOW_LIB_FILES) \
	  --inserted 'u_pad_scan_out_*' --tcl $@.tmp --chains-out $(METAL_RESULTS)/scan_chains.txt \
	  --report $(METAL_RESULTS)/metal_patch.json | tee $(METAL_FLOW)/logs/metal_patch.log; \
	  test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@

# Spare pins moved to their nets, and the wires of every touched net taken
# off, in the start database
$(METAL_RESULTS)/6m_1_patch.def: $(METAL_RESULTS)/metal_edits.tcl flow/scripts/eco_metal_patch.tcl
	$(METAL_ORFS) run METAL_EDITS=$< RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_metal_patch.tcl \
	  RUN_LOG_NAME_STEM=6m_1_patch
	test -s $(METAL_RESULTS)/6m_1_patch.odb
	test -s $@

# ===========================================================================
# Routing of the touched nets
# ===========================================================================
# In a scratch session from the patched DEF, with every other net held as
# special wiring, on Metal2 to Metal3, else to Metal4. The routed nets are
# then spliced into the patched DEF and checked there with every net in its
# own form; a violation against held wiring is kept clear in the next round.
METAL_LEFS       = $(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)
METAL_TOP_LAYERS = Metal3 Metal4

$(METAL_RESULTS)/6m_2_route.def: $(METAL_RESULTS)/6m_1_patch.def flow/scripts/eco_metal_route.tcl \
    flow/scripts/eco_metal_check.tcl flow/eco_metal_def.py
	python3 flow/eco_metal_def.py patches $< --touched $(METAL_RESULTS)/6m_1_patch.nets \
	  --out $(METAL_FLOW)/objects/held_patches.tcl
	rm -f $(METAL_FLOW)/objects/kept_clear.txt
	for round in 1 2 3 4; do \
	  env LEF_FILES="$(METAL_LEFS)" PATCHED_DEF=$< HELD_PATCHES=$(METAL_FLOW)/objects/held_patches.tcl \
	      TOUCHED_NETS=$(METAL_RESULTS)/6m_1_patch.nets TOP_LAYERS="$(METAL_TOP_LAYERS)" \
	      MIN_ROUTING_LAYER=$(call flow_var,MIN_ROUTING_LAYER) REPORTS_DIR=$(METAL_FLOW)/reports \
	      BLOCKAGES=$(METAL_FLOW)/objects/kept_clear.txt ROUTED_DEF=$(METAL_FLOW)/objects/6m_2_scratch.def \
	    $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES) flow/scripts/eco_metal_route.tcl \
	    > $(METAL_FLOW)/logs/6m_2_route_$$round.log 2>&1 \
	    || { tail -n 20 $(METAL_FLOW)/logs/6m_2_route_$$round.log; exit 1; }; \
	  grep '^metal ECO' $(METAL_FLOW)/logs/6m_2_route_$$round.log; \
	  python3 flow/eco_metal_def.py splice $< $(METAL_FLOW)/objects/6m_2_scratch.def \
	    --touched $(METAL_RESULTS)/6m_1_patch.nets --out $@.tmp || exit 1; \
	  env LEF_FILES="$(METAL_LEFS)" ROUTED_DEF=$@.tmp TOUCHED_NETS=$(METAL_RESULTS)/6m_1_patch.nets \
	      REPORTS_DIR=$(METAL_FLOW)/reports BLOCKAGES=$(METAL_FLOW)/objects/kept_clear.txt \
	    $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES) flow/scripts/eco_metal_check.tcl \
	    > $(METAL_FLOW)/logs/6m_2_check_$$round.log 2>&1 \
	    || { tail -n 20 $(METAL_FLOW)/logs/6m_2_check_$$round.log; exit 1; }; \
	  grep '^metal ECO check' $(METAL_FLOW)/logs/6m_2_check_$$round.log; \
	  if grep -q '^metal ECO check: 0 violations' $(METAL_FLOW)/logs/6m_2_check_$$round.log; then \
	    mv $@.tmp $@; exit 0; fi; \
	done; \
	echo "FAIL: the rerouted nets still break design rules after 4 rounds"; exit 1

$(METAL_RESULTS)/6m_2_route.odb: $(METAL_RESULTS)/6m_2_route.def flow/scripts/eco_metal_import.tcl
	$(METAL_ORFS) run ROUTED_DEF=$< RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_metal_import.tcl \
	  RUN_LOG_NAME_STEM=6m_2_import
	test -s $@

# ===========================================================================
# Antennas, fill, final files and GDS
# ===========================================================================
$(METAL_RESULTS)/6m_3_antenna.odb: $(METAL_RESULTS)/6m_2_route.odb flow/scripts/eco_metal_antenna.tcl
	$(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_metal_antenna.tcl \
	  RUN_LOG_NAME_STEM=6m_3_antenna
	test -s $@

# Every filler cell of release 1.1 stays, so the fill stage only checks the
# placement and supplies and saves the database.
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/6m_3_antenna.odb flow/scripts/eco_metal_fill.tcl
	$(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_metal_fill.tcl RUN_LOG_NAME_STEM=6m_4_fill
	test -s $@

$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_ORFS) do-6_report
	touch $@

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_final.def

# Routing and cut layers that the rerouted nets have before and after: the
# masks of the revision
$(METAL_RESULTS)/metal_layers.txt: $(METAL_RESULTS)/6_final.def flow/eco_metal_def.py
	python3 flow/eco_metal_def.py layers $(ECO_RESULTS)/6_final.def $< \
	  --touched $(METAL_RESULTS)/6m_1_patch.nets --out $@

# Metal fill is drawn again on the changed layers alone; the other layers
# keep the fill of release 1.1's GDS.
$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/metal_layers.txt \
    $(ECO_RESULTS)/6_final.gds flow/gds_finish.py
	$(METAL_ORFS) do-gds
	$(call gds_finish,$(METAL_RESULTS)/6_1_merged.gds,$@,$(METAL_FLOW)/logs,$(METAL_FLOW)/objects,\
	  -rd base_gds=$(ECO_RESULTS)/6_final.gds -rd refill="$$(cat $(METAL_RESULTS)/metal_layers.txt)")

.PHONY: metal metal-gds
metal: $(METAL_RESULTS)/6_final.def
metal-gds: $(METAL_RESULTS)/6_final.gds

# Netlist of the patched layout for the scan shift run
$(SCAN_DIR)/metal_6_final.v: $(METAL_RESULTS)/6_final.odb
	mkdir -p $(SCAN_DIR)
	env ODB_FILE=$< NETLIST_FILE=$(abspath $@) REMOVE_PORTS= $(LAYOUT_EXE) -exit -no_init \
	  -threads $(SIM_THREADS) flow/scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { rm -f $@; echo "FAIL: no netlist written from $<, see $@.log"; exit 1; }



# ===========================================================================
# Picture, and the paths through the change
# ===========================================================================
METAL_PICTURE = $(METAL_FLOW)/afc_chip_metal_eco

.PHONY: metal-picture metal-paths
metal-picture: $(METAL_RESULTS)/6_final.def
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE=$(METAL_PICTURE) \
	    NETS="$$(tr '\n' ' ' < $(METAL_RESULTS)/6m_1_patch.nets)" \
	    SPARES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["spares_used"]))' \
	               $(METAL_RESULTS)/metal_patch.json)" \
	    LEF_FILES="$(METAL_LEFS)" \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/eco_metal_picture.tcl \
	  > $(METAL_FLOW)/logs/metal_picture.log 2>&1
	convert $(METAL_PICTURE).png -resize 640x640 -colors 64 -strip doc/metal_eco.png

# Worst paths, and the paths into every register that the change reaches,
# with sign-off's extraction of the patched die
METAL_SIGNOFF_DIR = build/signoff/afc_chip_metal

metal-paths:
	mkdir -p build/metal/paths
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  names = list(report["endpoints_changed"]) + [r["spare"] for r in report["registers_added"]] \
	          + [report["scan"]["ahead_of"]]; \
	  print("\n".join(n.replace("[", "\\[").replace("]", "\\]") for n in names))' \
	  $(METAL_RESULTS)/metal_patch.json > build/metal/paths/endpoints.txt
	$(MAKE) --no-print-directory paths PATHS_DEF=$(METAL_RESULTS)/6_final.def \
	  PATHS_SPEF=$(METAL_SIGNOFF_DIR)/parasitics PATHS_OUT=build/metal/paths \
	  PATHS_ENDPOINTS=build/metal/paths/endpoints.txt
endif
