# Scan shift mode, both clocks at 25 MHz

source /opt/signoff/sdc.tcl
set here [file dirname [info script]]

set core_period 40.0
set fabric_period 40.0
source [file join $here clocks.sdc]

# Shifting: clock gates open, resets straight from their ports
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

source [file join $here crossings.sdc]

# In shift the bus reset passes the reset bypass straight to hreadyout and
# hresp. The tester holds hresetn high while it shifts, so this path carries
# nothing and has no output budget.
set_false_path -from [get_ports hresetn] -to [get_ports {hreadyout hresp}]
