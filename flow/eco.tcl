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
set top_layer [lindex [split $signal_layers -] 1]

# The plain fill that the route stage held back makes room for the repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}

# Rounds of repair on each corner's parasitics as sign-off scales them,
# routed and extracted again, until a round finds nothing to mend. Setup is
# repaired 0.2 ns past its margin, since the fill comes after this stage. On
# the base of release 4.2 the fill took 0.116 ns from the worst 150 MHz path,
# a long broadcast through small buffers, and sign-off's extraction read that
# path 0.044 ns below this stage's.
set eco_setup_margin [expr {$setup_margin + 0.2}]
for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_corners eco
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}]
    puts [format "ECO round %d: setup %.3f, hold %.3f, %d pins over limits" $round \
        [worst_slack -max] [worst_slack -min] $limits]
    if {[worst_slack -max] >= $eco_setup_margin && [worst_slack -min] >= $hold_repair_margin && $limits == 0} {
        break
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $hold_repair_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -top_routing_layer $top_layer
}
file delete {*}[glob -nocomplain [file join $::env(LAYOUT) eco*.spef]]

# Decap again where the repair left room, before the last route
filler_placement -prefix FILLER_ECO_ $decap_fill_cells
supply_connections
detailed_route -output_drc [file join $::env(LAYOUT) 12_eco_drc.rpt] -top_routing_layer $top_layer
finish_route
check_antennas -report_file [file join $::env(LAYOUT) 12_eco_antenna.rpt]
check_wiring
check_placement

save_stage 12_eco

# Extracted timing at each corner, as sign-off scales it
extract_corners 12_eco
file delete {*}[glob [file join $::env(LAYOUT) 12_eco*.spef]]
report_corners 12_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_design_area
