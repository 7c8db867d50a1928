# Clock arrivals at every register of the routed block, at one corner

foreach library $::env(CLOCK_LIBS) { read_liberty $library }
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_TOP)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)

foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        set kind sink
        if {[string match RM_* $master]} {
            set kind macro
        } elseif {[string match *lgcp* $master]} {
            set kind gate
        }
        puts "$kind $name [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    }
}

# Buffers and inverters of each tree, followed from the clock's port
# through clock gates
foreach clock [all_clocks] {
    set name [get_name $clock]
    set nets [get_nets [get_full_name [lindex [get_property $clock sources] 0]]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [$pin instance]
                set master [get_property $cell ref_name]
                if {[string match *lgcp* $master]} {
                    lappend next {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
                } elseif {[regexp {_(buf|inv)_[0-9]+$} $master]} {
                    puts "buffer $name [get_full_name $cell] $master"
                    lappend next {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
                }
            }
        }
        set nets $next
    }
}

puts "arrivals done"
