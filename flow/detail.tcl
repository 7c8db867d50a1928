# Detailed placement, and placed timing at the slow corner

source [file join [file dirname [info script]] common.tcl]

open_stage 7_stitch
read_constraints
source $wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# A buffer at every port that switches, so that no port meets the logic
# directly. The clock ports get their trees instead.
buffer_ports

# Repair can move a load of a port's buffer onto the port's own net, which
# leaves that port meeting logic. The nets between the ports and their
# buffers are held from here on.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni {core_clk hclk}} {
        $net setDoNotTouch 1
    }
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Every supply pin on its net, and each net in one piece
supply_connections
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
foreach net {VDD VSS} { check_power_grid -net $net }

# No endpoint without a constraint
with_output_to_variable open_ends { check_setup -unconstrained_endpoints -verbose }
if {[string trim $open_ends] ne ""} { error "unconstrained endpoints:\n$open_ends" }

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [file join $::env(LAYOUT) 8_detail_setup.rpt]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

save_stage 8_detail
write_verilog [file join $::env(LAYOUT) 8_detail.v]
