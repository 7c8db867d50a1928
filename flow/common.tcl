# Procedures shared by the layout stages

source [file join [file dirname [info script]] settings.tcl]

# The level's own settings over the base's
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}

# Up to the clock tree the slow corner alone; from then on slow and fast
proc read_kit {{corners slow}} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    if {[llength $corners] == 1} {
        foreach library [set ::${corners}_libs] { read_liberty $library }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [set ::${corner}_libs] { read_liberty -corner $corner $library }
    }
}

# A query in the constraints that finds nothing stops the stage, so that a
# renamed register or port cannot drop a constraint without notice.
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename $query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $::env(SDC)} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} { error "constraints: $message" }
}

proc open_stage {name {corners slow}} {
    read_kit $corners
    read_db [file join $::env(LAYOUT) $name.odb]
}

proc save_stage {name} {
    write_db [file join $::env(LAYOUT) $name.odb]
    write_def [file join $::env(LAYOUT) $name.def]
}

proc supply_connections {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
    global_connect
}

# Extracted parasitics of each corner, as sign-off scales them, in
# NAME.spef and NAME_CORNER.spef
proc extract_corners {name} {
    extract_parasitics -ext_model_file $::extraction_rules
    set base [file join $::env(LAYOUT) $name.spef]
    write_spef $base
    set text [read [set channel [open $base]]]
    close $channel
    foreach {corner scale} $::capacitance_scale {
        if {![regsub {\*C_UNIT 1 ([PF]F)} $text "*C_UNIT $scale \\1" scaled_text]} {
            error "$base: no capacitance unit of 1 pF or fF to scale"
        }
        set scaled [file join $::env(LAYOUT) ${name}_$corner.spef]
        set channel [open $scaled w]
        puts -nonewline $channel $scaled_text
        close $channel
        read_spef -corner $corner $scaled
    }
}

# Worst setup and hold slack and setup TNS at each corner, and the spread
# and mean of each clock's arrivals at its registers, as sign-off reads them.
# The SRAMs' clock pins are left out, since sign-off counts no macro.
proc report_corners {stage} {
    set figures {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        dict set figures setup_wns_$corner [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        dict set figures setup_tns_$corner [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
        dict set figures hold_wns_$corner [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    }
    foreach clock {core_clk hclk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set times {}
            dict for {pin time} $pins {
                if {![string match RM_* [get_property [$pin instance] ref_name]]} { lappend times $time }
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            dict set figures skew_${clock}_$corner [expr {$high - $low}]
            dict set figures latency_${clock}_$corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    set out [open [file join $::env(LAYOUT) $stage.figures] w]
    dict for {name value} $figures {
        puts "figure $name [format %.3f $value]"
        puts $out "$name [format %.3f $value]"
    }
    close $out
}
