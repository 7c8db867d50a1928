# Picture of the routed block for the documents, or of another stage

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# The viewer cuts a macro's instance name down to its last letters, so the
# names are turned off and each SRAM is labelled with the window it serves.
proc draw_block {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^echo\[(\d+)\]} $name -> window]} {
            error "picture: macro $name is in no echo window"
        }
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        add_label -position [list $x $y] -anchor center -color white -size 9 "SRAM $window"
    }
    save_image -resolution 4 -display_option {Misc/Instances/Names false} $::env(PICTURE)
}

# Labels need the GUI, which runs offscreen for this one proc. save_image
# only warns when it can't write.
set start [clock seconds]
gui::show draw_block false
if {![file exists $::env(PICTURE)] || [file mtime $::env(PICTURE)] < $start} {
    error "picture: no picture written to $::env(PICTURE)"
}
