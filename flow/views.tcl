# Views of the block for the chip, at one corner (VIEW_CORNER) and in one
# mode, named by its constraints file (SDC): each corner has a session of its
# own, since with several loaded every view would get the slow corner's
# clock-to-output.

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set mode [file rootname [file tail $::env(SDC)]]
open_stage final $corner

# The chip's own drivers time the ports, so the views are written without
# the driving cell of the constraints. The shift constraints leave the test
# inputs free in a view, so that the chip gets their arcs.
set ::clock_tree_built 1
set ::timing_view 1
read_constraints
read_spef [file join $::env(LAYOUT) final_$corner.spef]
report_checks -path_delay min_max -format end -digits 3

# Timing model of the mode at this corner. The functional models keep the
# names that the chip has read since release 1.0.
set top $::env(TOP)
if {$mode eq "func"} {
    set library ${top}_$corner
} else {
    set library ${top}_${mode}_$corner
}
write_timing_model -library_name $library -cell_name $top [file join $views $library.lib]

if {$corner eq "slow"} {
    write_sdc -digits 4 [file join $views ${top}_$mode.sdc]
}
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_factor 10 [file join $views abstract.lef]
}
