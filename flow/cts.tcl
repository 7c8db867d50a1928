# Clock trees, then timing repair at both corners

source [file join [file dirname [info script]] common.tcl]

open_stage 8_detail {slow fast}
read_constraints
source $wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
source [file join $::env(LAYOUT) outline.tcl]

# Trunk of core_clk: the pin is on the notch, about half a millimetre from
# the L's centroid, so a repeater and the root buffer are placed by hand and
# held. The tree then starts at the centroid and balances from there.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin [list [ord::dbu_to_microns [$pin_box xMax]] [ord::dbu_to_microns [$pin_box yMin]]]
set root [insert_buffer -net [$clock_net getName] -buffer_cell $clock_root_cell -location $centroid \
    -buffer_name core_clk_root -net_name core_clk_root]
set middle [list [expr {([lindex $pin 0] + [lindex $centroid 0]) / 2}] [expr {([lindex $pin 1] + [lindex $centroid 1]) / 2}]]
set repeater [insert_buffer -load_pins [list [get_full_name $root]/A] -buffer_cell $clock_root_cell -location $middle \
    -buffer_name core_clk_trunk -net_name core_clk_trunk]
detailed_placement
set trunk [list $root $repeater]
set_dont_touch $trunk
foreach inst $trunk {
    set placed [$block findInst [get_full_name $inst]]
    $placed setPlacementStatus FIRM
    set box [$placed getBBox]
    puts "trunk [get_full_name $inst] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}

# Trees: IHP's Liberty limits every net to a fanout of 8, clock nets too
clock_tree_synthesis -buf_list $clock_cells -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
report_cts

# Spare flops, now leaves of the trees, are held like the other spares
set_dont_touch [get_cells spare_*_flop_*]

# Port budgets follow the tree: the constraints are read again, so that
# at_mean_arrival gives each port its reference pins.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corners 9_cts
report_design_area

save_stage 9_cts
