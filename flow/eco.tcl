# ECO on the routed layout: setup, hold and limits on extracted wires, then
# antennas and the router's last markers, and the final database

source [file join [file dirname [info script]] common.tcl]

open_stage 11_route {slow fast}
set ::clock_tree_built 1
read_constraints
source $wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set_extraction_rules_file $extraction_rules

# Repair moves fillers out of its way and fills in behind itself. Then the
# plain fill is taken out and the rows get decap again, where the held-back
# fill and the repair left room, before the last route.
set block [ord::get_db_block]
repair_routed_timing -rounds $eco_rounds -setup_margin $setup_margin -hold_margin $hold_repair_margin \
    -extract_args [list -ext_model_file $extraction_rules]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
filler_placement -prefix FILLER_ECO_ $decap_fill_cells
supply_connections
detailed_route -output_drc [file join $::env(LAYOUT) 12_eco_drc.rpt] -top_routing_layer [lindex [split $signal_layers -] 1]
finish_route
check_antennas -report_file [file join $::env(LAYOUT) 12_eco_antenna.rpt]
check_wiring
check_placement

save_stage 12_eco

# Extracted timing at each corner, as sign-off scales it
extract_parasitics -ext_model_file $extraction_rules
report_corners 12_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_design_area
