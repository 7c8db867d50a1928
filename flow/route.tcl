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

# Decap in the rows' free space, plain fill in the gaps too short for it.
# Placed before the router runs, the decap keeps rule M1.b clean, which it
# breaks when added to routed rows.
filler_placement $decap_fill_cells

# Room for the ECO: one decap_8 in $eco_reserve, spread along the rows, is
# held back as plain fill, which the ECO's buffers take first. The ECO fills
# what they leave with decap again.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_decap_8" && [incr count] % $eco_reserve == 0} {
        odb::dbInst_destroy $inst
    }
}
filler_placement $plain_fill_cells
supply_connections

lassign [split $signal_layers -] bottom top
detailed_route -output_drc [file join $::env(LAYOUT) 11_route_drc.rpt] -top_routing_layer $top
check_antennas
check_wiring

save_stage 11_route
