# ---------------------------------------------------------------------------
# own_checks.mk : netlist simulations of the project's own checks
# ---------------------------------------------------------------------------

SIM_EXE     := $(shell command -v poppy)
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 1800

KIT_REF         = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_PRIMITIVES  = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_IO_MODELS   = $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
KIT_SRAM_CORES  = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: four-state scan-shift

# ===========================================================================
# File list of a netlist run
# ===========================================================================
# $(1) cell models, $(2) netlist, $(3) bench, $(4) list to write. The SRAM
# models follow the macros that the netlist instantiates.
define netlist_files
	@for file in $(1) $(KIT_IO_MODELS) $(KIT_SRAM_CORES) $(2) $(3); do \
	  test -s $$file || { echo "FAIL: no file $$file"; exit 1; }; \
	done
	@macros=$$(grep -oE '^\s*RM_IHPSG13_\w+' $(2) | sort -u); \
	for macro in $$macros; do \
	  test -s $(KIT_REF)/sg13g2_sram/verilog/$$macro.v || { echo "FAIL: no model of $$macro"; exit 1; }; \
	done; \
	printf '%s\n' $(abspath $(1)) $(KIT_IO_MODELS) $(KIT_SRAM_CORES) \
	  $$(for macro in $$macros; do echo $(KIT_REF)/sg13g2_sram/verilog/$$macro.v; done) \
	  $(abspath $(2) $(3)) > $(4)
endef

# $(1) folder, $(2) top, $(3) extra options, $(4) line that passes
define run_simulation
	@test -n "$(SIM_EXE)" || { echo "FAIL: the simulator poppy is not installed"; exit 1; }
	cd $(1) && timeout $(SIM_TIMEOUT) $(SIM_EXE) sim -f files.f -DFUNCTIONAL -nospecify --top $(2) \
	  --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) > run.log 2>&1; \
	status=$$?; tail -n 15 run.log; \
	if [ $$status -eq 124 ]; then echo "FAIL: simulation stopped after $(SIM_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL: simulator exit $$status, see $(1)/run.log"; exit 1; fi; \
	grep -q '^$(4)' run.log || { echo "FAIL: no '$(4)' line in $(1)/run.log"; exit 1; }
endef

# ===========================================================================
# Four-state run of the synthesized netlist
# ===========================================================================
# The netlist runs from unknown flip-flops and SRAM contents, with the kit's
# cell models and no timing. The bench fails on any unknown control output
# from shortly after rst_n falls, and on an SRAM model that does not start
# unknown.
FOUR_STATE_NETLIST ?= $(RESULTS_DIR)/1_synth.v
FOUR_STATE_BENCH   ?= tests/netlist/four_state_tb.sv
FOUR_STATE_DIR      = build/own_checks/four_state

four-state: $(if $(filter $(RESULTS_DIR)/1_synth.v,$(FOUR_STATE_NETLIST)),synth)
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	$(call netlist_files,$(KIT_CELL_MODELS) $(KIT_PRIMITIVES),$(FOUR_STATE_NETLIST),$(FOUR_STATE_BENCH),$(FOUR_STATE_DIR)/files.f)
	$(call run_simulation,$(FOUR_STATE_DIR),four_state_tb,-G SRAMS=$$(grep -cE '^\s*RM_IHPSG13_\w+' $(abspath $(FOUR_STATE_NETLIST))),FOUR-STATE PASS)

# ===========================================================================
# Scan shift through every chain
# ===========================================================================
# The chain order file lists each chain's flip-flops from scan_in to
# scan_out. The netlist is written from a stitched layout database unless
# SCAN_NETLIST names one.
SCAN_STAGE   ?= 3_place
SCAN_CHAINS  ?= $(RESULTS_DIR)/scan_chains.txt
SCAN_DIR      = build/own_checks/scan_shift
SCAN_NETLIST ?= $(SCAN_DIR)/$(SCAN_STAGE).v
SCAN_RUN_DIR  = $(SCAN_DIR)/run

$(SCAN_DIR)/%.v: $(RESULTS_DIR)/%.odb
	mkdir -p $(SCAN_DIR)
	env ODB_FILE=$< NETLIST_FILE=$(abspath $@) REMOVE_PORTS= $(LAYOUT_EXE) -exit -no_init \
	  -threads $(SIM_THREADS) flow/scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { rm -f $@; echo "FAIL: no netlist written from $<, see $@.log"; exit 1; }

# The kit's flip-flops and latches switch in zero time, so a flip-flop
# behind more clock buffers would take its neighbour's new value. A run-time
# copy of the cell models gives their outputs 0.1 ns.
SCAN_CELL_MODELS = $(SCAN_RUN_DIR)/sg13g2_stdcell.v

scan-shift: $(SCAN_NETLIST)
	rm -rf $(SCAN_RUN_DIR)
	mkdir -p $(SCAN_RUN_DIR)
	@test -s $(SCAN_CHAINS) || { echo "FAIL: no chain order file $(SCAN_CHAINS)"; exit 1; }
	python3 tests/netlist/scan_chains.py $(SCAN_CHAINS) $(SCAN_NETLIST) --header $(SCAN_RUN_DIR)/scan_chains.svh
	sed -E '/^module sg13g2_(s?df|dl[hl])/,/^endmodule/ s/^(\s*)buf \((Q|Q_N),/\1buf #(0.1) (\2,/' \
	  $(KIT_CELL_MODELS) > $(SCAN_CELL_MODELS)
	@delayed=$$(grep -c 'buf #(0.1) (Q' $(SCAN_CELL_MODELS)); \
	if [ "$$delayed" -lt 20 ]; then echo "FAIL: $$delayed flip-flop outputs delayed in the cell models"; exit 1; fi
	$(call netlist_files,$(SCAN_CELL_MODELS) $(KIT_PRIMITIVES),$(SCAN_NETLIST),tests/netlist/scan_shift_tb.sv,$(SCAN_RUN_DIR)/files.f)
	$(call run_simulation,$(SCAN_RUN_DIR),scan_shift_tb,-I .,SCAN SHIFT PASS)

# ===========================================================================
# Bench runs on the RTL beside the sign-off bench
# ===========================================================================
# The sign-off bench takes twelve runs, and the locked four-lane bench
# already has twelve, so the runs howl_tone and hold_edge of its vectors run
# here: the bench and RTL of the design file, with the kit's cell, pad and
# SRAM models, in four states from the project's root, where the bench finds
# its vectors. A run passes on a last line BENCH PASS with no mismatch, and
# bench-run fails when any run fails. BENCH_RUN picks the runs, and
# BENCH_RUN_DIR names the folder of a single run.
BENCH_RUN      ?= howl_tone hold_edge
BENCH_RUN_ROOT ?= build/own_checks
BENCH_RUN_DIR  ?= $(BENCH_RUN_ROOT)/bench_$*

.PHONY: bench-run
bench-run:
	@test -n "$(strip $(BENCH_RUN))" || { echo "FAIL: no bench run named"; exit 1; }
	@if [ $(words $(BENCH_RUN)) -gt 1 ] && [ "$(origin BENCH_RUN_DIR)" != file ]; then \
	  echo "FAIL: BENCH_RUN_DIR names the folder of one run, not of $(BENCH_RUN)"; exit 1; fi
	@failed=""; \
	for run in $(BENCH_RUN); do \
	  $(MAKE) --no-print-directory bench-run-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: bench runs failed:$$failed"; exit 1; fi; \
	echo "bench runs $(BENCH_RUN): PASS"

bench-run-%:
	@test -n "$(SIM_EXE)" || { echo "FAIL: the simulator poppy is not installed"; exit 1; }
	rm -rf $(BENCH_RUN_DIR)
	mkdir -p $(BENCH_RUN_DIR)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  models = sys.argv[3:] + [sys.argv[2] + "/" + macro + ".v" for macro in design["macros"]]; \
	  print("\n".join(models + design["files"] + design["bench"]["files"])); \
	  print(design["bench"]["top"], design["bench"].get("timescale") or "1ns/1ps", \
	        design["clocks"][0]["period_ns"], file=sys.stderr)' \
	  $(DESIGN_JSON) $(KIT_REF)/sg13g2_sram/verilog $(KIT_CELL_MODELS) $(KIT_PRIMITIVES) $(KIT_IO_MODELS) \
	  $(KIT_SRAM_CORES) > $(BENCH_RUN_DIR)/files.f 2> $(BENCH_RUN_DIR)/bench.txt
	@for file in $$(cat $(BENCH_RUN_DIR)/files.f); do \
	  test -s $$file || { echo "FAIL: no file $$file"; exit 1; }; done
	read top timescale period < $(BENCH_RUN_DIR)/bench.txt; \
	timeout $(SIM_TIMEOUT) $(SIM_EXE) sim -f $(BENCH_RUN_DIR)/files.f -DFUNCTIONAL --top $$top --seed 1 \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale $$timescale \
	  +test=$* +period_ns=$$period > $(BENCH_RUN_DIR)/run.log 2>&1; \
	status=$$?; tail -n 3 $(BENCH_RUN_DIR)/run.log; \
	if [ $$status -eq 124 ]; then echo "FAIL: simulation stopped after $(SIM_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL: simulator exit $$status, see $(BENCH_RUN_DIR)/run.log"; exit 1; fi; \
	if grep -q 'MISMATCH\|BENCH FAIL' $(BENCH_RUN_DIR)/run.log; then \
	  echo "FAIL: mismatches in $(BENCH_RUN_DIR)/run.log"; exit 1; fi; \
	test "$$(tail -n 1 $(BENCH_RUN_DIR)/run.log)" = "BENCH PASS" \
	  || { echo "FAIL: run $* did not end with BENCH PASS"; exit 1; }; \
	echo "bench run $*: PASS"
