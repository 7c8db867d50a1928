# Pins at the places that the plan gives

source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan

set layers [dict create horizontal $horizontal_pin_layer vertical $vertical_pin_layer]
set plan [open [file join $::env(LAYOUT) pins.txt]]
while {[gets $plan line] >= 0} {
    lassign $line name direction x y width height
    place_pin -pin_name $name -layer [dict get $layers $direction] \
        -location [list $x $y] -pin_size [list $width $height]
}
close $plan

# Every port placed
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}

save_stage 3_pins
