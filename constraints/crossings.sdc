# Resets and crossings between core_clk and hclk

# Both resets are asserted asynchronously and released through two-stage
# synchronizers, so the ports keep a bound on their delay and lose only the
# hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# The handshakes carry held data and levels that are sampled through
# synchronizers, so a path between the clocks is bounded and has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
