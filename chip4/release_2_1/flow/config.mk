# ---------------------------------------------------------------------------
# config.mk : layout flow settings of release 2.1, four-lane die
# ---------------------------------------------------------------------------

RELEASE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR      := $(abspath $(RELEASE_FLOW_DIR)/../../..)
CHIP4_FLOW_DIR   := $(PROJECT_DIR)/chip4/flow
FLOW_DIR         := $(PROJECT_DIR)/flow

# ===========================================================================
# Design
# ===========================================================================
export DESIGN_NAME     = afc_chip
export DESIGN_NICKNAME = afc_chip
export PLATFORM        = ihp-sg13g2
export SDC_FILE        = $(PROJECT_DIR)/constraints/afc_chip_func.sdc
export NUM_CORES      ?= 8

# Every SRAM view comes from the PDK, because the platform lacks the
# two-port macro and its copies of the others equal the PDK's.
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist \
              RM_IHPSG13_1P_1024x64_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS              = slow fast

# ===========================================================================
# Synthesis
# ===========================================================================
# Pads are instantiated only in their wrappers, and synthesis must not use
# an input pad as a buffer.
export DONT_USE_CELLS += sg13g2_IOPad*

# Cells of the TDM and SPI interfaces and of the shifter keep their instance
# paths, so that the floorplan can hold them to their regions. Held by its
# registers alone, the shifter kept its logic north of the history SRAM, and
# its control paths crossed the spine twice (run Q2).
export SYNTH_KEEP_MODULES = tdm_if spi_if shifter

# Registers with a common enable share a clock gate of the kit. Its test
# enable is joined to scan_en by the scan swap, so that every gate is open
# while the chains shift.
export CLOCK_GATE_CELL = sg13g2_slgcp_1

# Up to 64 register bits may share an inferred gate, with the tree behind it
# counted as free. The kit's fanout limit still leaves at most eight
# registers on one gate, but the gates fell from 917 to 577 and the workload
# power by 0.59 mW against the unbounded call (runs V1 and V2).
export CLOCK_GATE_MAX_BITS = 64

# The version field of ID comes from four tie cells, which synthesis must
# keep so that the bits stay out of the read logic.
export SYNTH_DONT_TOUCH = u_core.u_csr.g_version*

# ===========================================================================
# Floorplan
# ===========================================================================
# The outline was set at RTL freeze from the placed layout of the first pass
# at 56% utilization. Its standard cells took 911,602 um2 (52,522 cells,
# scan twins, tree and repair buffers included) and the ten SRAMs take
# 2,427,774 um2 (eight 685.49 x 385.37, one 784.48 x 336.46 and one
# 784.48 x 64.36). The core is sqrt(3,339,376 / 0.56) = 2,441.96, so
# 2,442 um square. The die adds 375 um a side as on the two-lane die: seal
# ring and its offset (70), bond pad (70), pad cell (180) and 55 um for the
# core ring (two 10 um rings 5 um apart, 5 um off the core) and its
# clearance. So the die is 2,442 + 2 x 375 = 3,192 um square.
# The core origin snaps to the site width and row height, so that the cells
# sit on the routing tracks.
DIE_SIZE  = 3192
CORE_SIZE = 2442

export DIE_AREA  = 0 0 $(DIE_SIZE) $(DIE_SIZE)
export CORE_AREA = $(shell awk -v die=$(DIE_SIZE) -v core=$(CORE_SIZE) 'BEGIN { \
  x = int((die - core) / 2 / 0.48) * 0.48; \
  y = int((die - core) / 2 / 3.78) * 3.78; \
  printf "%.2f %.2f %.2f %.2f", x, y, x + int(core / 0.48) * 0.48, y + int(core / 3.78 + 0.5) * 3.78 }')

export FOOTPRINT_TCL       = $(CHIP4_FLOW_DIR)/scripts/floorplan_pads.tcl
export PAD_RING_TCL        = $(FLOW_DIR)/scripts/pad_ring.tcl
export DONT_BUFFER_PORTS   = 1
export MAKE_TRACKS         = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/scripts/route_layers.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl

export MACRO_PLACE_HALO     = 40 40
export MACRO_PLACEMENT_TCL  = $(CHIP4_FLOW_DIR)/scripts/floorplan_macros.tcl
export POST_MACRO_PLACE_TCL = $(CHIP4_FLOW_DIR)/scripts/floorplan_regions.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/scripts/cut_rows.tcl

export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export CORE_RING_SPACING = 5.0

# Every timing repair keeps a setup margin, the floorplan's first one
# included, since repair to zero on the outline of the freeze left an
# 18 x 24 multiply in lane 1 at +0.881 ns against the first pass's +1.079
# (run T4). With the margin the worst path is a coefficient SRAM's read,
# +1.056 ns (run U5).
export SETUP_SLACK_MARGIN = 0.25

# ===========================================================================
# Placement
# ===========================================================================
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export PRE_DETAIL_PLACE_TCL   = $(RELEASE_FLOW_DIR)/scripts/place_spares.tcl

# Repair aims below the Liberty limits, because the SRAM pins' limits of
# 64 fF and 0.595 ns were broken after extraction by single nets (126 fF at
# a read output, 0.68 ns at a write input) that met them at the estimate.
export CAP_MARGIN  = 30
export SLEW_MARGIN = 20

# Scan chains are stitched by location after the first global placement.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# ===========================================================================
# Clock tree
# ===========================================================================
# The kit's fanout limit of 8 binds clock nets too, so a leaf cluster takes
# eight sinks at most. Buffers stand at most 160 um apart along the root,
# just over the tree builder's least step of 40 rows. A cluster spans 60 um
# at most, because leaves over the SRAM read strips, with their registers
# about 20 um apart, reached a clock slew of 170 ps at the typical corner
# against 150 (run N6).
export CTS_CLUSTER_SIZE     = 8
export CTS_BUF_DISTANCE     = 160
export CTS_CLUSTER_DIAMETER = 60

# The tree builder takes these flags in place of the settings above, so they
# are repeated. Without a bound on skew the builder balanced the branches
# behind the clock gates coarsely, and the registers' clock arrivals spread
# over 0.81 ns at the slow corner (run W3). CTS_SKEW_ARGS, set with the
# layout tool's call, bounds it, which took the spread to 0.61 ns (run N12).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) $(CTS_SKEW_ARGS)

# The tree step repairs nothing, and its hook repairs against the
# constraints of both modes, which it reads again. SDC_FILE is not passed
# to the stage, hence names of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CHIP4_FLOW_DIR)/scripts/cts_repair.tcl
export FUNC_SDC_FILE          = $(PROJECT_DIR)/constraints/afc_chip_func.sdc
export SHIFT_SDC_FILE         = $(PROJECT_DIR)/constraints/afc_chip_shift.sdc
export SPI_RELEASE_SDC_FILE   = $(PROJECT_DIR)/constraints/afc_chip_spi_release.sdc

# Hold into the SRAM inputs needs a margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# ===========================================================================
# Global route
# ===========================================================================
# Layer adjustments are set in FASTROUTE_TCL (route_layers.tcl). Repair at
# this stage times both modes, as after the tree.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/timing_modes.tcl

# After the stage's repairs, a last slew repair and a buffer at each driven
# SRAM input, whose slew limit and own pin metal long nets broke. The
# Hilbert SRAM's buffers join the shifter's region at its pins.
export POST_GLOBAL_ROUTE_TCL = $(CHIP4_FLOW_DIR)/scripts/route_sram_inputs.tcl

# ===========================================================================
# Detailed route
# ===========================================================================
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Each version bit gets a Metal2 strap over its tie's output and its
# partner's, so that a version change moves one Via1 cut. The track is kept
# clear of other nets while the router runs, and the strap is drawn after
# it (runs Y1 and Y2).
export PRE_DETAIL_ROUTE_TCL  = $(PROJECT_DIR)/chip4/release_2_1/flow/scripts/route_keepout.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/chip4/release_2_1/flow/scripts/route_straps.tcl

# ===========================================================================
# Finish
# ===========================================================================
# Metal fill is drawn into the GDS after the merge, not into the database.
export USE_FILL = 0

# ===========================================================================
# GDS
# ===========================================================================
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Metal4 fill bars stand 0.6 um apart, as on Metal2, because the spine's
# wires left Metal4 at 24.65% in two 800 um windows at the wider pitch,
# against the least local density of 25% (M4Fil.h, run V3); sign-off's DRC passed on the
# refilled GDS (run V4).
export FILL_CLOSE_BARS = Metal4
