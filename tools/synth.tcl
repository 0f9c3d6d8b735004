# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the chip for the layout flow
# ---------------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(NUM_CORES)

# ===========================================================================
# Libraries
# ===========================================================================
# Slow corner only. The standard cells come first, because the first file
# sets the units.
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIB_FILES)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)

# ===========================================================================
# Design
# ===========================================================================
set parameters {}
foreach word $::env(RTL_PARAMETERS) {
  lappend parameters -parameter $word
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$::env(VERILOG_FILES)

# Registers keep their names and values, so that equivalence and the
# register-level checks of sign-off can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Kept modules are flattened again on writing, with their path in every
# cell name.
if {[string trim $::env(SYNTH_KEEP_MODULES)] ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

# The pad ring holds every pad, also the scan inputs that nothing reads
# until the chains are stitched.
set_dont_touch [get_cells u_pad_*]

# Cells that the configuration names stay as instantiated, with their
# output nets, such as the tie cells of a version field.
if {[string trim $::env(SYNTH_DONT_TOUCH)] ne ""} {
  set_dont_touch [get_cells $::env(SYNTH_DONT_TOUCH)]
}

set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# The pads drive the ports, so placement adds no port buffers.
set_layout_estimate -no_port_buffers

read_sdc $::env(SDC_FILE)

# ===========================================================================
# Clock gating
# ===========================================================================
# Registers that share an enable get a kit clock gate in place of their
# multiplexers. gatesyn takes an enable only where the clear of its
# registers is timed or a named reset (SEQ-011: no enable can be taken).
# Every clear here leaves the bypass multiplexer of a reset synchronizer,
# whose select test_mode is held by case analysis and whose rst_n input has
# only a maximum delay, so no enable would be taken. For synthesis alone,
# rst_n and test_mode are timed on clk and the three clocks are apart; the
# layout and sign-off read the constraints as written.
if {$::env(CLOCK_GATE_CELL) ne ""} {
  unset_dont_use $::env(CLOCK_GATE_CELL)
  unset_path_exceptions -from [get_ports rst_n]
  set_input_delay -clock clk 1.0 [get_ports {rst_n test_mode}]
  set_clock_groups -asynchronous -group clk -group bclk -group sclk
  if {$::env(CLOCK_GATE_MAX_BITS) ne ""} {
    set_clock_gating -cells $::env(CLOCK_GATE_CELL) -max_bits $::env(CLOCK_GATE_MAX_BITS) -free_trees
  } else {
    set_clock_gating -cells $::env(CLOCK_GATE_CELL)
  }
}

# ===========================================================================
# Build
# ===========================================================================
# The stages and hints let eqcheck follow the gating.
synthesize -stages $results/synth_stages
write_hints $results/synth_hints

report_results                       > $reports/synth_results.txt
report_cell_usage                    > $reports/synth_stat.txt
report_estimate                      > $reports/synth_estimate.txt
report_checks -path_count 20         > $reports/synth_checks.txt

write_netlist -flat -paths $results/1_2_yosys.v
