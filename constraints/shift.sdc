# Scan shift mode, both clocks at 25 MHz

source /opt/signoff/sdc.tcl
set here [file dirname [info script]]

set core_period 40.0
set fabric_period 40.0
source [file join $here clocks.sdc]

# The timing views leave both test inputs free and time them further down,
# so that the chip gets their arcs. Sign-off holds them.
if {![info exists ::timing_view]} {
    # Shifting: clock gates open, resets straight from their ports
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
}

source [file join $here electrical.sdc]

# Tester budget on every port
set sample_budget 10.0
set timing_error_budget 10.0
set video_budget 10.0
set ahb_budget 10.0
source [file join $here core_ports.sdc]
source [file join $here ahb_ports.sdc]
set scan_core_budget 10.0
set scan_fabric_budget 10.0
source [file join $here scan_ports.sdc]

# In the timing views the test inputs are timed as tester inputs, so that
# the chip can time scan_en between shift and capture and scan_mode on entry
# to test. Both clocks come from the tester together in shift, and each input
# is timed only against the clock that captures it, to avoid the 8 ns bound
# between the clocks, which is shorter than its 10 ns budget.
if {[info exists ::timing_view]} {
    set test_inputs [get_ports {scan_en scan_mode}]
    set_input_delay {*}[at_mean_arrival core_clk] -max $scan_core_budget $test_inputs
    set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $test_inputs
    set_input_delay {*}[at_mean_arrival hclk] -max $scan_fabric_budget -add_delay $test_inputs
    set_input_delay {*}[at_mean_arrival hclk] -min 0.0 -add_delay $test_inputs
    set_false_path -from [get_clocks core_clk] -through $test_inputs -to [get_clocks hclk]
    set_false_path -from [get_clocks hclk] -through $test_inputs -to [get_clocks core_clk]
}

source [file join $here crossings.sdc]

# In shift the bus reset passes the reset bypass straight to hreadyout and
# hresp. The tester holds hresetn high while it shifts, so this path carries
# nothing and has no output budget.
set_false_path -from [get_ports hresetn] -to [get_ports {hreadyout hresp}]
