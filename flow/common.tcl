# Procedures shared by the layout stages

source [file join [file dirname [info script]] settings.tcl]

proc read_kit {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    foreach library $::slow_libs { read_liberty $library }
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

proc open_stage {name} {
    read_kit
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
