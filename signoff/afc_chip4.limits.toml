# Four-lane die: ten SRAMs, one lane for each microphone with 2,048-tap
# models. Planned size: twice the specification's 32,000 cells at four lanes.
# The outline goals below were set at this die's RTL freeze.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 9.7

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.292]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "bclk"
modes = ["func"]
period_ns = 122.0
uncertainty_ns = [0.05, 3.66]

[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.port]]
name = "tdm_*"
modes = ["func"]
input_ns = [0.0, 43.0]
output_ns = [0.0, 43.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "spi_*"
modes = ["func"]
input_ns = [0.0, 35.0]
output_ns = [0.0, 35.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[routing]
top_layer = "Metal5"

[decks]
density = true

[[goal]]
figure = "bench_frame_cycles"
max = 3200

# Outline set at RTL freeze: the frozen netlist's placed standard cells
# (911,602 um2) and the ten SRAMs (2,427,774 um2) at 56% utilization give
# a core of sqrt(3,339,376 / 0.56) = 2,441.96, so 2,442 um square, and with
# 375 um a side for the core ring, pad ring and seal ring a 3,192 um square
# die (Bellwort-AFC design specification, section 16.7).
[[goal]]
figure = "die_area_um2"
max = 10188864

[[goal]]
figure = "die_width_um"
min = 3192
max = 3192

[[goal]]
figure = "die_height_um"
min = 3192
max = 3192
