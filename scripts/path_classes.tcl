# Setup paths of a placed or routed layout by class, at the slow corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram $::env(CLASS_SRAM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_views/lib/${sram}_slow_1p08V_125C.lib
read_def $::env(CLASS_DEF)

# Placement wires, or the routed layout's own parasitics
set ::clock_tree_built $::env(CLASS_TREE)
read_sdc $::env(CLASS_SDC)
source $platform/setRC.tcl
if {[info exists ::env(CLASS_SPEF)]} {
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}

# Every endpoint under the limit, worst path first
set limit $::env(CLASS_SLACK)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]

set output [open $::env(CLASS_PATHS) w]
foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set start_name [get_full_name $start]
    set finish_name [get_full_name $finish]
    set start_cell ""
    if {[get_property $start is_port] == 0} {
        set start_cell [get_property [$start instance] ref_name]
    }
    set finish_cell ""
    if {[get_property $finish is_port] == 0} {
        set finish_cell [get_property [$finish instance] ref_name]
    }
    puts $output [join [list [format %.3f [get_property $end slack]] $start_name $start_cell \
        $finish_name $finish_cell] "\t"]
}
close $output
puts "path_classes: [llength $ends] endpoints under $limit ns"
