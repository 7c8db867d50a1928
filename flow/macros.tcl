# SRAMs: two mirrored pairs on the south edge, pins facing the logic

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pins

# Windows in index order, found by their hierarchy
set block [ord::get_db_block]
set windows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![string match $window_pattern [$inst getName]]} continue
    lappend windows [$inst getName]
}
set windows [lsort -dictionary $windows]
if {[llength $windows] != 4} { error "found [llength $windows] echo window SRAMs: $windows" }

set slots [open [file join $::env(LAYOUT) macros.txt]]
while {[gets $slots line] >= 0} {
    lassign $line index x y orientation
    set name [lindex $windows $index]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts "window $index: $name at $x $y $orientation"
}
close $slots

# Keep-out around each SRAM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Legal macros: inside the core, on the grid, apart, pins north
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach name $windows {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "$name is off the manufacturing grid" }
    if {[$inst getOrient] ni {MX R180}} { error "$name faces [$inst getOrient], its pins away from the logic" }
    foreach other $windows {
        if {$other eq $name} continue
        set them [[$block findInst $other] getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            error "$name overlaps $other"
        }
    }
}

save_stage 4_macros
