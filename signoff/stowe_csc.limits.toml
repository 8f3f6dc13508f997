# Stowe-CSC sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the planned 33,000 cells: twice the estimate
cells = 66000

[limits]
# Static drop is linear in current: 2% at 1.25 times full-load power is 1.6% at full load
ir_drop_pct = 1.6

[routing]
# Signals on Metal1 to Metal5; the grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 115 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# Scan shift clock, 20 MHz, asynchronous to clk
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# Pixel stream from the readout front-end next door
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Class-code stream
[[timing.port]]
name = ["cls_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Tile-record stream to the compressor's tile gate across the die
[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# Test ports while the core clock runs
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: one pixel every two cycles, sustained
[[goal]]
figure = "bench_cycles_per_kpixel"
max = 2000

# Input beat to unfiltered class code, the largest over all runs
[[goal]]
figure = "bench_max_class_latency_cycles"
max = 16

# Cleaned code within three lines plus 64 cycles, the largest over all runs
[[goal]]
figure = "bench_max_clean_latency_excess_cycles"
max = 64

# Outline at RTL freeze: 2137.44 x 1425.06 um at 1.5:1, the 56% starting
# utilization of the area left by macros and keep-outs
[[goal]]
figure = "die_area_um2"
max = 3046000
