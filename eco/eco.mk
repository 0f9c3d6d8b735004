# ---------------------------------------------------------------------------
# eco.mk : release 1.1 as an ECO on the routed die of release 1.0
# ---------------------------------------------------------------------------

.PHONY: eco-synth

# ===========================================================================
# Synthesis of the new RTL
# ===========================================================================
# The settings of release 1.0, in a flow folder of its own
# The stamps of the synthesis stage decide whether it runs again, so the
# netlist keeps its date while the new RTL is unchanged.
eco-synth: $(ECO_RESULTS)/1_synth.v

$(ECO_RESULTS)/1_synth.v: $(ECO_SRC)/.patched FORCE
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)"

# The flow's stages with the ECO's folders
ECO_ORFS = $(ORFS) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_FLOW)/logs \
           REPORTS_DIR=$(ECO_FLOW)/reports OBJECTS_DIR=$(ECO_FLOW)/objects

# The layout rules below stand only in the main make: the synthesis of the
# new RTL runs the Makefile again with the ECO's flow folder, where the
# flow's own stage rules would name the same files.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO_FLOW)))

# ===========================================================================
# Start layout
# ===========================================================================
# The routed and filled layout of release 1.0, rebuilt by the flow from the
# committed sources, which release 1.0's run W4 made with this DEF.
ECO_BASE_DEF_SHA256 = 72bcc510af0af0ff1938e006498bb7d3779720b0f3cd4e208878d270e28503b1

$(ECO_RESULTS)/6e_0_base.odb: $(RESULTS_DIR)/6_final.def
	@mkdir -p $(ECO_RESULTS)
	@hash=$$(sha256sum $< | cut -c1-64); \
	if [ "$$hash" != "$(ECO_BASE_DEF_SHA256)" ]; then \
	  echo "FAIL: $< has SHA-256 $$hash, not release 1.0's $(ECO_BASE_DEF_SHA256)"; exit 1; fi
	@echo "ECO start: $< equals release 1.0's layout"
	cp $(RESULTS_DIR)/6_final.sdc $(ECO_RESULTS)/6e_0_base.sdc
	cp $(RESULTS_DIR)/6_final.odb $@

# ===========================================================================
# Patch
# ===========================================================================
# Plain flip-flops and the scan flip-flops that the scan swap puts in their
# place
ECO_SCAN_CELLS = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
                 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2

$(ECO_RESULTS)/eco_edits.tcl: $(ECO_RESULTS)/6e_0_base.odb $(ECO_RESULTS)/1_synth.v flow/eco_cones.py
	python3 flow/eco_cones.py --old $(RESULTS_DIR)/1_synth.v --new $(ECO_RESULTS)/1_synth.v \
	  --layout $(RESULTS_DIR)/6_final.v --def $(RESULTS_DIR)/6_final.def \
	  --chains $(RESULTS_DIR)/scan_chains.txt --liberty $(call flow_var,SLOW_LIB_FILES) \
	  --scan-cells "$(ECO_SCAN_CELLS)" --inserted 'u_pad_scan_out_*' \
	  --tcl $@.tmp --chains-out $(ECO_RESULTS)/scan_chains.txt --report $(ECO_RESULTS)/eco_cones.json \
	  | tee $(ECO_FLOW)/eco_cones.log
	mv $@.tmp $@

# The patch and its detailed route run in one session, which writes both
$(ECO_RESULTS)/6e_1_patch.odb $(ECO_RESULTS)/6e_2_route.odb &: $(ECO_RESULTS)/eco_edits.tcl \
    flow/scripts/eco_patch.tcl flow/scripts/eco_spares.tcl
	mkdir -p $(ECO_FLOW)/logs
	$(ECO_ORFS) run ECO_EDITS=$< RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=6e_1_patch
	test -s $(ECO_RESULTS)/6e_1_patch.odb
	test -s $(ECO_RESULTS)/6e_2_route.odb

.PHONY: eco-patch
eco-patch: $(ECO_RESULTS)/6e_2_route.odb

# ===========================================================================
# Fill, final files and GDS
# ===========================================================================
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6e_2_route.odb flow/scripts/eco_fill.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fill.tcl RUN_LOG_NAME_STEM=6e_3_fill
	test -s $@

# The flow's report step writes 6_final.odb, .def and .v; the metal fill
# is drawn into the GDS, as for release 1.0
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	touch $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def flow/gds_finish.py
	$(ECO_ORFS) do-gds
	$(call gds_finish,$(ECO_RESULTS)/6_1_merged.gds,$@,$(ECO_FLOW)/logs,$(ECO_FLOW)/objects)

.PHONY: eco eco-gds
eco: $(ECO_RESULTS)/6_final.def
eco-gds: $(ECO_RESULTS)/6_final.gds

# Netlist of the patched layout for the scan shift run
$(SCAN_DIR)/eco_6_final.v: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(SCAN_DIR)
	env ODB_FILE=$< NETLIST_FILE=$(abspath $@) REMOVE_PORTS= $(LAYOUT_EXE) -exit -no_init \
	  -threads $(SIM_THREADS) flow/scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { rm -f $@; echo "FAIL: no netlist written from $<, see $@.log"; exit 1; }

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.def

# ===========================================================================
# Picture
# ===========================================================================
# The routed die with the cells that release 1.0 lacks: the patch and its
# repair buffers in one colour, the spare clusters in another
ECO_PICTURE = $(ECO_FLOW)/afc_chip_eco_cells

.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/6_final.def
	new=$$(python3 flow/eco_cones.py --list-new $(RESULTS_DIR)/6_final.def $<); \
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE=$(ECO_PICTURE) NEW_CELLS="$$new" \
	    LEF_FILES="$(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)" \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/eco_picture.tcl \
	  > $(ECO_FLOW)/eco_picture.log 2>&1
	convert $(ECO_PICTURE).png -resize 640x640 -colors 64 -strip doc/eco_cells.png

# ===========================================================================
# Worst paths, and the paths of every flip-flop that the patch changed or
# added, with sign-off's extraction of the patched die
# ===========================================================================
ECO_SIGNOFF_DIR = build/signoff/afc_chip_eco

.PHONY: eco-paths
eco-paths:
	mkdir -p build/eco/paths
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  print("\n".join(n.replace("[", "\\[").replace("]", "\\]") \
	                  for n in list(report["endpoints_changed"]) + report["registers_added"]))' \
	  $(ECO_RESULTS)/eco_cones.json > build/eco/paths/endpoints.txt
	$(MAKE) --no-print-directory paths PATHS_DEF=$(ECO_RESULTS)/6_final.def \
	  PATHS_SPEF=$(ECO_SIGNOFF_DIR)/parasitics PATHS_OUT=build/eco/paths \
	  PATHS_ENDPOINTS=build/eco/paths/endpoints.txt

endif
