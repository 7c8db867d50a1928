# The ECO's final database: the edited design with the changed nets' new
# wiring and the fill along it cleared, then its DEF, netlist, parasitics and
# timing

source [file join [file dirname [info script]] common.tcl]

open_stage eco_edit {slow fast}
set ::clock_tree_built 1
read_constraints
source $wire_values
set_extraction_rules_file $extraction_rules
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The changed nets' wiring from the scratch route, written anew statement by
# statement as the DEF reader would build it, so that write_def gives the
# same text back
set text [read [set channel [open [file join $::env(LAYOUT) eco_wires.def]]]]
close $channel
set rewired 0
foreach entry [regexp -all -inline -lineanchor {^    - [^;]*;} $text] {
    set name [lindex [regexp -inline {^    - (\S+)} $entry] 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_wires.def: no net $name in the database" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {![regexp {\+ ROUTED(.*);} $entry -> routing]} { continue }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set words [concat NEW $routing]
    set at 0
    while {$at < [llength $words]} {
        set word [lindex $words $at]
        if {$word eq "NEW"} {
            $encoder newPath [$tech findLayer [lindex $words [incr at]]] ROUTED
            set x ""
            incr at
        } elseif {$word eq "("} {
            lassign [lrange $words $at+1 $at+3] next_x next_y close
            if {$close ne ")"} { error "eco_wires.def: $name has a point with an extension" }
            if {$next_x ne "*"} { set x $next_x }
            if {$next_y ne "*"} { set y $next_y }
            $encoder addPoint $x $y
            incr at 4
        } elseif {$word eq "RECT"} {
            $encoder addRect {*}[lrange $words $at+2 $at+5]
            incr at 7
        } elseif {[set via [$tech findVia $word]] ne "NULL"} {
            $encoder addTechVia $via
            incr at
        } else {
            error "eco_wires.def: $name has $word, which this stage does not write"
        }
    }
    $encoder end
    incr rewired
}
puts "rewired $rewired nets"

# The fill along the new wiring, as flow/eco_fill.py lists it
set fills {}
foreach fill [$block getFills] {
    set rect [$fill getRect]
    dict set fills "[[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]" $fill
}
set channel [open [file join $::env(LAYOUT) eco_fill_removed.txt]]
set removed 0
while {[gets $channel line] >= 0} {
    if {![regexp {LAYER (\S+) RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> layer x0 y0 x1 y1]} { continue }
    set key "$layer $x0 $y0 $x1 $y1"
    if {![dict exists $fills $key]} { error "eco_fill_removed.txt: no fill $key in the database" }
    odb::dbFill_destroy [dict get $fills $key]
    dict unset fills $key
    incr removed
}
close $channel
puts "fill removed $removed, left [llength [$block getFills]]"

# The database and DEF go out before extraction, which drops the router's patches
save_stage final
write_verilog [file join $::env(LAYOUT) final.v]

# The router's own check of the whole layout. Release 1.1 already has 26
# markers where ports meet the notch, and markers on a changed net stop the
# stage.
set changed {}
set channel [open [file join $::env(LAYOUT) eco_nets.txt]]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([^#\s]\S*)} $line -> name]} { lappend changed $name }
}
close $channel
set drc_report [file join $::env(LAYOUT) eco_final_drc.rpt]
drt::check_drc -output_file $drc_report
set report [read [set channel [open $drc_report]]]
close $channel
set markers 0
set ours 0
foreach entry [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*} $report] {
    incr markers
    foreach source [regexp -all -inline {net:\S+} $entry] {
        if {[string range $source 4 end] in $changed} {
            incr ours
            break
        }
    }
}
set antennas [check_antennas -report_file [file join $::env(LAYOUT) eco_final_antenna.rpt]]
set wiring [check_wiring]

set channel [open [file join $::env(LAYOUT) eco_summary.txt] w]
foreach part {eco_route.txt eco_fill.txt} {
    set part_channel [open [file join $::env(LAYOUT) $part]]
    puts -nonewline $channel [read $part_channel]
    close $part_channel
}
puts $channel "final layout: router DRC markers $markers, on changed nets $ours; antenna violations $antennas; wiring faults $wiring"
close $channel
if {$ours || $antennas || $wiring} {
    error "ECO final: $ours router markers on changed nets, $antennas antenna violations, $wiring wiring faults"
}

# Extracted timing at each corner, as sign-off scales it
extract_parasitics -ext_model_file $extraction_rules
set base [file join $::env(LAYOUT) final.spef]
write_spef $base
set text [read [set channel [open $base]]]
close $channel
foreach {corner scale} $capacitance_scale {
    set scaled [file join $::env(LAYOUT) final_$corner.spef]
    set channel [open $scaled w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 ([PF]F)} $text "*C_UNIT $scale \\1"]
    close $channel
    read_spef -corner $corner $scaled
}
report_corners eco_final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Paths through the changed nets
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -corner $corner -path_delay $delay -through [get_nets $changed] -format end -group_path_count 10
    }
}
report_design_area
