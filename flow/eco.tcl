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

# Fill comes out, so that new and larger cells find room, and goes back in
# before the last route.
remove_fillers
repair_routed_timing -rounds $eco_rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules]
filler_placement $fill_cells
supply_connections
detailed_route -output_drc [file join $::env(LAYOUT) 12_eco_drc.rpt] -top_routing_layer [lindex [split $signal_layers -] 1]
finish_route
check_antennas -report_file [file join $::env(LAYOUT) 12_eco_antenna.rpt]
check_wiring
check_placement

# The database and DEF go out before extraction, which drops the router's patches
save_stage 12_eco
save_stage final
write_verilog [file join $::env(LAYOUT) final.v]

# Extracted timing at each corner, as sign-off scales it
extract_parasitics -ext_model_file $extraction_rules
set base [file join $::env(LAYOUT) final.spef]
write_spef $base
set text [read [set channel [open $base]]]
close $channel
foreach {corner scale} $capacitance_scale {
    set scaled [file join $::env(LAYOUT) final_$corner.spef]
    set channel [open $scaled w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 ([PF]F)} $text "*C_UNIT $scale \\1"]
    close $channel
    read_spef -corner $corner $scaled
}
report_corners 12_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_design_area
