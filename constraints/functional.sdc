# Functional modes: the core period comes from the mode's own file

source /opt/signoff/sdc.tcl
set here [file dirname [info script]]

set fabric_period 20.0
source [file join $here clocks.sdc]

# Scan off: chains hold, clock gates follow their enables, resets synchronized
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here electrical.sdc]

set sample_budget 3.3
set timing_error_budget 3.3
set video_budget 4.2
set ahb_budget 9.0
source [file join $here core_ports.sdc]
source [file join $here ahb_ports.sdc]

# The chains carry nothing in this mode. Their ports keep about a quarter of
# the clock period, as in shift, so that the chain ends stay ordinary endpoints.
set scan_core_budget 2.0
set scan_fabric_budget 5.0
source [file join $here scan_ports.sdc]

source [file join $here echo_sram.sdc]

source [file join $here crossings.sdc]
