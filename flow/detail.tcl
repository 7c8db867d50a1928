# Detailed placement, and placed timing at the slow corner

source [file join [file dirname [info script]] common.tcl]

open_stage 7_stitch
read_constraints
source $wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Checks the flow answers for
supply_connections
foreach net {VDD VSS} { check_power_grid -net $net }
with_output_to_variable open_ends { check_setup -unconstrained_endpoints -verbose }
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [file join $::env(LAYOUT) 8_detail_setup.rpt]
report_tns
report_wns
report_design_area

save_stage 8_detail
