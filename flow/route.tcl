# Fill cells and detailed route

source [file join [file dirname [info script]] common.tcl]

# Detailed routing starts only from a global route that nearly meets timing
set figures [read [set channel [open [file join $::env(LAYOUT) 10_groute.figures]]]]
close $channel
foreach corner {slow fast} {
    set slack [dict get $figures setup_wns_$corner]
    if {$slack < $route_entry_slack} {
        error "setup slack $slack ns at the $corner corner after global route, under $route_entry_slack ns: mend that first"
    }
}

open_stage 10_groute {slow fast}
set ::clock_tree_built 1
read_constraints
source $wire_values
set_routing_layers -signal $signal_layers

# Plain fill only: the kit's decap cells break rule M1.b. Placed before the
# router runs, the fill stays clean.
filler_placement $fill_cells
supply_connections

lassign [split $signal_layers -] bottom top
detailed_route -output_drc [file join $::env(LAYOUT) 11_route_drc.rpt] -top_routing_layer $top
check_antennas
check_wiring

save_stage 11_route
