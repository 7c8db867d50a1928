# Floorplan: the L, its rows and tracks, and the notch kept clear

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints

# L outline
source [file join $::env(LAYOUT) outline.tcl]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# The notch belongs to the AFE: no routing and no supply of ours crosses it.
# The blockages stop a little short of its edges, so that pins on the edges
# keep their spacing to them.
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
foreach layer $all_layers {
    create_obstruction -layer $layer \
        -region [list $notch_x1 [expr {$notch_y1 + $notch_gap}] [expr {$notch_x2 - $notch_gap}] $notch_y2]
}

supply_connections
save_stage 1_floorplan
