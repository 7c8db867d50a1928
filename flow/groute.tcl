# Global route, with timing and antennas repaired on its estimates

source [file join [file dirname [info script]] common.tcl]

open_stage 9_cts {slow fast}
set ::clock_tree_built 1
read_constraints
source $wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Metal2 is left mostly to pin access and Metal3 to short hops, which
# shortens detailed routing on this kit.
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file [file join $::env(LAYOUT) 10_groute_congestion.rpt]

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_repair_margin
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement
global_route -congestion_report_file [file join $::env(LAYOUT) 10_groute_congestion.rpt]

estimate_parasitics -global_routing
report_corners 10_groute
check_antennas
report_design_area

save_stage 10_groute
