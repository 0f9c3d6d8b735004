# ---------------------------------------------------------------------------
# afc_chip4_release_2_1.toml : sign-off of release 2.1, four-lane die
# ---------------------------------------------------------------------------

include = "signoff/afc_chip4.limits.toml"
name    = "afc_chip4_release_2_1"
design  = "chip4/release_2_1/design.json"

[vars]
results = "build/chip4_release_2_1/flow/results"

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------

[files]
synth = "$results/1_synth.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ---------------------------------------------------------------------------
# Cell views: the kit's, with the pad and bond pad views of the pad ring
# ---------------------------------------------------------------------------

[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# ---------------------------------------------------------------------------
# Corners: pad cells have their own Liberty
# ---------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/afc_chip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/afc_chip_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Board loads at the output pads
# ---------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_tdm_mic_out.u_cell/pad", "u_pad_tdm_dac_out.u_cell/pad",
          "u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad",
          "u_pad_scan_out_0.u_cell/pad", "u_pad_scan_out_1.u_cell/pad",
          "u_pad_scan_out_2.u_cell/pad", "u_pad_scan_out_3.u_cell/pad"]
reason = "the board's 10 pF load on each output lies above the 16 mA pad's Liberty limits of 2.1 to 6.5 pF and 1.2 ns, but inside the range of its delay and slew tables, which reach 15 pF"

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------

# The extra rules are left out as at a release of over 10,000 cells
[decks]
extra_rules = false

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

# Toggles and levels into two-flop synchronizers

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tdm_if.tick_toggle_q"]
to     = ["u_core.u_tdm_if.u_tick_sync.stage1_q"]
modes  = ["func"]
reason = "The frame tick toggle changes once a frame in bclk. The core takes one tick from each change of the synchronized level."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tdm_if.tx_toggle_q"]
to     = ["u_core.u_tdm_if.u_tx_sync.stage1_q"]
modes  = ["func"]
reason = "The handover toggle changes in clk one cycle after the transmit group is loaded, and not again before the seen level has come back, so each level lasts at least three bit clocks. The TDM interface loads the group at each change of the synchronized level."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tdm_if.tx_seen_q"]
to     = ["u_core.u_tdm_if.u_tx_ack_sync.stage1_q"]
modes  = ["func"]
reason = "The seen level of the handover toggle changes in bclk once for each group taken. Synchronized into clk, it lets the sequencer hand over the next group."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_csr.ctrl_q[0]"]
to     = ["u_core.u_tdm_if.u_tdm_reset_sync.stage1_q"]
modes  = ["func"]
reason = "CTRL.TDM_RST is a level that changes only at SPI writes, which are at least 40 spi_sclk periods apart, so each level lasts over 30 bit clocks. Synchronized into bclk, it clears the frame reset chain."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_if.request_toggle_q"]
to     = ["u_core.u_spi_if.u_request_sync.stage1_q"]
modes  = ["func"]
reason = "The request toggle changes in sclk at the 8th bit of a read and the 40th bit of a write. The core makes one register access from each change of the synchronized level."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_if.reply_toggle_q"]
to     = ["u_core.u_spi_if.u_reply_sync.stage1_q"]
modes  = ["func"]
reason = "The reply toggle changes in clk once for every request. The shifter compares the synchronized level with the request toggle at the 16th bit of a read."

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_core.u_spi_if.u_cs_sync.stage1_q"]
reason = "Asynchronous pin, read in clk as a level. Seen high, it clears the hold that keeps the SPI shifter cleared after a chip reset."

[[crossing]]
scheme = "synchroniser"
from   = ["bypass"]
to     = ["u_core.u_bypass_sync.stage1_q"]
reason = "Static strap on an asynchronous pin, read in clk as a level."

# Chip reset into the reset synchronizers

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_clk_reset.stage*", "u_core.u_bclk_reset.stage*", "u_core.u_tdm_if.u_frame_reset.stage*"]
modes  = ["func"]
reason = "The reset pin is asserted asynchronously and released through two-flop chains in clk and bclk. The frame reset chain in bclk is also cleared by the synchronized CTRL.TDM_RST."

# Held words qualified by a synchronized toggle

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_tdm_if.rx_mic_q", "u_core.u_tdm_if.rx_feed_q"]
to     = ["u_core.u_sequencer.received_mic", "u_core.u_sequencer.feed_sample"]
modes  = ["func"]
reason = "The received words are loaded in bclk at the same edge as the tick toggle and held until the next tick, at least 128 bit clocks later, since a frame pulse just after a tick restarts the count. The core loads them only in the cycle after the synchronized toggle changes."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_sequencer.transmit_mic", "u_core.u_sequencer.transmit_dac"]
to     = ["u_core.u_tdm_if.tx_mic_q", "u_core.u_tdm_if.tx_dac_q"]
modes  = ["func"]
reason = "The transmit group is loaded in clk one cycle before the handover toggle changes and held until the synchronized seen level shows that the TDM interface has taken it. The TDM interface loads it only while the synchronized toggle differs from its last value."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_if.request_write_q", "u_core.u_spi_if.request_addr_q", "u_core.u_spi_if.request_data_q"]
to     = ["u_core.u_spi_if.write_valid_q", "u_core.u_spi_if.read_valid_q", "u_core.u_spi_if.access_addr_q", "u_core.u_spi_if.write_data_q"]
modes  = ["func"]
reason = "The kind, address and data of a request are loaded in sclk at the same edge as the request toggle and held until the next transfer. The core reads them only in the cycle after the synchronized toggle changes."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_if.reply_q"]
to     = ["u_core.u_spi_if.data_q"]
modes  = ["func"]
reason = "The read word is loaded in clk at the same edge as the reply toggle changes and held until the next read. The shifter selects it at the 16th bit only when the synchronized reply toggle equals the request toggle. That is 8 spi_sclk edges after the read request, while the reply takes about 5 core cycles."

# SPI shifter clear

[[crossing]]
scheme = "other"
from   = ["spi_cs_n", "u_core.u_spi_if.hold_q"]
to     = ["u_core.u_spi_if.bit_count_q", "u_core.u_spi_if.command_q", "u_core.u_spi_if.data_q", "u_core.u_spi_if.miso_q"]
modes  = ["func"]
reason = "The SPI shift register and bit counter are cleared asynchronously while spi_cs_n or the chip-reset hold is high. The fall of spi_cs_n releases them ahead of the first rising edge of spi_sclk, and the board timing checks that release as recovery and removal against sclk. The hold is set by the chip reset and cleared within 4 core cycles of the rise of spi_cs_n, well inside the 100 ns that the host keeps spi_cs_n high, so the release always comes from spi_cs_n."

[[crossing]]
scheme = "other"
from   = ["u_core.u_clk_reset.stage2_q"]
to     = ["u_core.u_spi_if.request_toggle_q", "u_core.u_spi_if.request_write_q", "u_core.u_spi_if.request_addr_q", "u_core.u_spi_if.request_data_q", "u_core.u_spi_if.u_reply_sync.stage*"]
modes  = ["func"]
reason = "The chip reset from the clk synchronizer clears the request registers and the reply synchronizer in sclk. When it is released the hold still keeps the shifter cleared, so no request can be made, and the reply toggle is still at its reset value. Each of these registers therefore keeps its value across the release."

# Scan shift, with every flip-flop on the core clock pad

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "In test mode the reset synchronizers are bypassed, so rst_n drives every asynchronous reset directly. It is then a tester input, held inactive while patterns are shifted and captured."

[[crossing]]
scheme = "static"
from   = ["tdm_fsync", "tdm_mic_in", "tdm_feed_in", "spi_mosi"]
modes  = ["shift"]
reason = "Functional inputs, which the tester holds still during shift. In test mode the flip-flops that read them are clocked from the core clock pad."

# ---------------------------------------------------------------------------
# Project faults
# ---------------------------------------------------------------------------

# The floorplan check of the routed DEF stands in for the pending top-layer
# item, so it must fail on a signal wire above Metal5.
[[fault]]
name    = "signal_on_topmetal1"
build   = "python3 tests/faults/signal_on_topmetal1.py $results/6_final.def"
command = "make release21-check-floorplan FLOORPLAN_DEF=$results/6_final.def"
says    = "signal wires on TopMetal1"
needs   = ["$results/6_final.def"]

# Each bit of the ID version field comes from a tie cell of its own, so the
# netlist check must fail when a bit is merged into the read logic.
[[fault]]
name    = "version_bit_folded"
build   = "python3 chip4/faults/version_bit_folded.py $results/1_synth.v"
command = "make check-version-bits VERSION_BITS_NETLIST=$results/1_synth.v"
says    = "reaches no logic"
needs   = ["$results/1_synth.v"]

# Each version bit has a partner tie cell of the other value in the row
# above or below its tie, so the floorplan check of the routed DEF must fail
# when one is missing.
[[fault]]
name    = "version_partner_missing"
build   = "python3 chip4/faults/version_partner_missing.py $results/6_final.def"
command = "make release21-check-floorplan FLOORPLAN_DEF=$results/6_final.def"
says    = "version bit 2: no sg13g2_tiehi with an open output"
needs   = ["$results/6_final.def"]

# Each version bit's Metal2 strap runs over both output pins, so the same
# check must fail on a strap cut short of the partner's pin.
[[fault]]
name    = "version_strap_short"
build   = "python3 chip4/faults/version_strap_short.py $results/6_final.def"
command = "make release21-check-floorplan FLOORPLAN_DEF=$results/6_final.def"
says    = "version bit 2: no Metal2 of its net"
needs   = ["$results/6_final.def"]

# ---------------------------------------------------------------------------
# Loud-tone run of the detector
# ---------------------------------------------------------------------------

# The locked bench already has the twelve runs that the bench check takes,
# so its run howl_tone, which the vectors hold too, counts for mutants and
# coverage here, and make release21-bench-run runs it on the RTL.
[[extra_bench]]
top       = "afc_chip_tb"
files     = ["chip4/tb/afc_chip_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=howl_tone"]

# ---------------------------------------------------------------------------
# Partition-0 hold at its limit
# ---------------------------------------------------------------------------

# The run hold_edge of the same vectors sets DELTA so that E equals
# P(0) + delta before one sweep, where partition 0 must still be updated.
# It counts for mutants and coverage beside howl_tone, and make
# release21-bench-run runs it on the RTL.
[[extra_bench]]
top       = "afc_chip_tb"
files     = ["chip4/tb/afc_chip_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=hold_edge"]

# ---------------------------------------------------------------------------
# Goals and record of the release
# ---------------------------------------------------------------------------

# Release 2.1 takes the workload power of release 2.0, 26.22 mW by the power
# check on the locked workload at the period of the constraints, down by
# 15%, at the same function, outline and pinout. The outline goals come
# from the locked limits.
[[goal]]
figure = "power_mw"
max = 22.3

# The record check compares the figures with the rows of this name in
# runs/signoff.csv, which the first whole run of the release writes
# (SIGNOFF_ARGS=--record). The rows of afc_chip4 stay those of release 2.0.
