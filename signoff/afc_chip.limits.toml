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

# Outline set at RTL freeze: standard cells and SRAMs of the frozen netlist
# at 56% utilization give a 1,923 um core and a 2,673 um square die.
[[goal]]
figure = "die_area_um2"
max = 7144929

[[goal]]
figure = "die_width_um"
min = 2673
max = 2673

[[goal]]
figure = "die_height_um"
min = 2673
max = 2673
