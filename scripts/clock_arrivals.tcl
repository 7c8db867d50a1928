# Clock arrivals at every register of the routed block, at one corner

foreach library $::env(CLOCK_LIBS) { read_liberty $library }
read_verilog $::env(CLOCK_NETLIST)
link_design castlegar_dfe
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

puts "arrivals done"
