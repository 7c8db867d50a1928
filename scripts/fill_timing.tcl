# Worst slack and clock arrivals of one mode at one corner on our own
# extraction, with the database's fill left out or taken as grounded metal

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORNER)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach library [set ${corner}_libs] { read_liberty $library }
read_def $::env(DEF)
set block [ord::get_db_block]

# Each fill shape becomes a piece of VSS, so that the extraction counts its
# coupling to the signal wires as capacitance to ground.
set fills [$block getFills]
puts "fill shapes [llength $fills]"
if {$::env(FILL) eq "grounded"} {
    if {![llength $fills]} { error "the layout holds no fill" }
    set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
    foreach fill $fills {
        set box [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        odb::dbFill_destroy $fill
    }
}

# Capacitance scaled as sign-off scales it at this corner
extract_parasitics -ext_model_file $extraction_rules
set spef $::env(SPEF)
write_spef $spef
set text [read [set channel [open $spef]]]
close $channel
set channel [open $spef w]
puts -nonewline $channel [regsub {\*C_UNIT 1 ([PF]F)} $text "*C_UNIT [dict get $capacitance_scale $corner] \\1"]
close $channel
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "figure setup_slack [format %.4f [sta::worst_slack -max]]"
puts "figure hold_slack [format %.4f [sta::worst_slack -min]]"

# Clock arrival at each register with its cell's centre, SRAMs left out.
# The last line counts the others, so that a cut file shows.
set units [$block getDbUnitsPerMicron]
set channel [open $::env(ARRIVALS) w]
set count 0
foreach clock {core_clk hclk} {
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[string match RM_* [get_property $cell ref_name]]} { continue }
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        puts $channel "$clock [get_full_name $pin] [format %.3f $x] [format %.3f $y] $early $late"
        incr count
    }
}
puts $channel "registers $count"
close $channel

report_checks -path_delay max -digits 3 -fields {cap slew}
report_checks -path_delay min -digits 3
