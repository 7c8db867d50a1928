# Global placement

source [file join [file dirname [info script]] common.tcl]

open_stage 5_grid
read_constraints
source $wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density

save_stage 6_place
