# Layout constraints: functional clocks with the test inputs left free

source /opt/signoff/sdc.tcl
set here [file dirname [info script]]

set core_period 6.667
set fabric_period 20.0
source [file join $here clocks.sdc]

source [file join $here electrical.sdc]

set sample_budget 3.3
set timing_error_budget 3.3
set video_budget 4.2
set ahb_budget 9.0
source [file join $here core_ports.sdc]
source [file join $here ahb_ports.sdc]

set scan_core_budget 2.0
set scan_fabric_budget 5.0
source [file join $here scan_ports.sdc]

source [file join $here echo_sram.sdc]

# Scan enable and test mode are timed here rather than held, so that shift
# paths get their hold repair in the same runs as the functional ones. The
# scan enable switches only in shift, where both clocks run at 40 ns and the
# tester has a quarter of the period, and both functional modes hold it at 0.
# Its setup is therefore timed over the shift period, six core_clk or two
# hclk cycles, with the tester's budget, and its hold at the same edge.
set shift_period 40.0
set shift_budget 10.0
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -max $shift_budget $test_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $test_inputs
set_input_delay {*}[at_mean_arrival hclk] -max $shift_budget -add_delay $test_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 -add_delay $test_inputs

# Each clock's registers take it against their own clock only, to avoid the
# 8 ns bound between the clocks, which is shorter than the budget
set_false_path -from [get_clocks core_clk] -through $test_inputs -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through $test_inputs -to [get_clocks core_clk]

# Shift period in cycles of each clock
foreach {clock period} [list core_clk $core_period hclk $fabric_period] {
    set cycles [expr {int(round($shift_period / $period))}]
    set_multicycle_path -setup $cycles -from [get_ports scan_en] -to [get_clocks $clock]
    set_multicycle_path -hold [expr {$cycles - 1}] -from [get_ports scan_en] -to [get_clocks $clock]
}

# scan_mode holds one value in each mode, so no path from it needs timing
set_false_path -from [get_ports scan_mode]

# The bus reset reaches hreadyout and hresp through the asynchronous clear of
# its synchronizer, while the master is in reset as well. Sign-off's timer
# follows no clear arc, so the layout leaves this path untimed too.
set_false_path -from [get_ports hresetn] -to [get_ports {hreadyout hresp}]

source [file join $here crossings.sdc]
