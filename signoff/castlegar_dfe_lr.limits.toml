# Castlegar-DFE long-reach derivative (castlegar_dfe_lr) sign-off limits,
# from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size in synthesized cells at ECHO_TAPS = 6, as the base block
# (about 53,000 placed); sign-off allows 1.5 times it
cells = 46000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# functional mode at 120 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# functional mode of the 150 MHz speed grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func150"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func150"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# samples and valid from the resampler
[[timing.port]]
name = ["in_*"]
modes = ["func", "func150"]
input_ns = [0.0, 3.3]

# timing error to the line-lock loop
[[timing.port]]
name = ["te_*"]
modes = ["func", "func150"]
output_ns = [0.0, 3.3]

# equalized video to the decoder
[[timing.port]]
name = ["vid_*"]
modes = ["func", "func150"]
output_ns = [0.0, 4.2]

# AHB-Lite
[[timing.port]]
name = ["h*"]
modes = ["func", "func150"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# tester budget in scan shift, a quarter of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drive and load at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput of the sustained workload run
[[goal]]
figure = "bench_output_msps"
min = 30.0

# outline: the L's bounding box at 1592.64 um width with the base's notch,
# its height from 54% starting utilization over the L core with four 1024x16
# SRAMs (about 396 rows); at most 398 rows
[[goal]]
figure = "die_area_um2"
max = 2402000
