# Clock trees, then timing repair at both corners

source [file join [file dirname [info script]] common.tcl]

open_stage 8_detail {slow fast}
read_constraints
source $wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
source [file join $::env(LAYOUT) outline.tcl]
set block [ord::get_db_block]

# Clock gates at their registers. The placer leaves each gate beside the
# logic of its enable, often some hundred microns from the registers that
# it clocks, so it goes to their centre before the tree is built.
set gate_moves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set x 0
    set y 0
    set count 0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set box [[$load getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} continue
    set box [$inst getBBox]
    lappend gate_moves [list $inst [$box xMin] [$box yMin]]
    $inst setLocation [expr {$x / $count - [$box getDX] / 2}] [expr {$y / $count - [$box getDY] / 2}]
}

# Trunk of core_clk: the pin is on the notch, about half a millimetre from
# the L's centroid, so a repeater and the root buffer are placed by hand and
# held. The tree then starts at the centroid and balances from there.
proc pin_location {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]
}
set pin [pin_location core_clk]
set root [insert_buffer -net core_clk -buffer_cell $clock_root_cell -location $centroid \
    -buffer_name core_clk_root -net_name core_clk_root]
set middle [list [expr {([lindex $pin 0] + [lindex $centroid 0]) / 2}] [expr {([lindex $pin 1] + [lindex $centroid 1]) / 2}]]
set repeater [insert_buffer -load_pins [list [get_full_name $root]/A] -buffer_cell $clock_root_cell -location $middle \
    -buffer_name core_clk_trunk -net_name core_clk_trunk]
set held [dict create core_clk [list $root $repeater]]

# Root of hclk at its pin, held like the trunk. The builder starts from it,
# and the tree built by hand below puts an inverter in its place.
set fabric_root [insert_buffer -net hclk -buffer_cell $clock_root_cell -location [pin_location hclk] \
    -buffer_name hclk_root -net_name hclk_root]
dict set held hclk [list $fabric_root]
detailed_placement

set moved [lmap move $gate_moves {
    lassign $move inst x y
    set box [$inst getBBox]
    ord::dbu_to_microns [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
}]
if {[llength $moved]} {
    puts [format "clock gates moved: %d, mean %.1f um, largest %.1f um" [llength $moved] \
        [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}] [tcl::mathfunc::max {*}$moved]]
}
dict for {clock cells} $held {
    set_dont_touch $cells
    foreach cell $cells {
        set placed [$block findInst [get_full_name $cell]]
        $placed setPlacementStatus FIRM
        set box [$placed getBBox]
        puts "held [get_full_name $cell] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
    }
}

proc clock_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

# Groups of at most size pins, halved along the wider side until they fit
proc pin_groups {iterms size} {
    set count [llength $iterms]
    if {$count <= $size} { return [list $iterms] }
    set points [lmap iterm $iterms {
        set box [[$iterm getInst] getBBox]
        list $iterm [$box xCenter] [$box yCenter]
    }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -integer -index [expr {$wide >= $high ? 1 : 2}] $points] { lindex $point 0 }]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {round(double($count) * (($groups + 1) / 2) / $groups)}]
    concat [pin_groups [lrange $sorted 0 $first-1] $size] [pin_groups [lrange $sorted $first end] $size]
}

# An inverter at the centre of the pins that it is to drive
proc invert_pins {iterms cell name} {
    set block [ord::get_db_block]
    set source [[lindex $iterms 0] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Behind each core_clk gate with more registers than a leaf takes, one
# inverter and inverting leaves of at most eight registers, as for hclk.
# At the 150 MHz period the builder's tree reached the gates 0.13 ns later
# than release 2.0's, with close to one more level ahead of them, and its
# three levels of buffers behind a gate took 0.47 ns at slow. These two
# inverters take about 0.39 ns, and the builder balances the rest of the
# tree around them: the mean came from 1.587 to 1.422 ns before trimming.
set count 0
foreach iterm [clock_loads [[[$block findInst [get_full_name $root]] findITerm X] getNet]] {
    set gate [$iterm getInst]
    if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL" || [llength [clock_loads $gated]] <= $clock_cluster_size} continue
    foreach group [pin_groups [clock_loads $gated] $clock_cluster_size] {
        invert_pins $group $core_leaf_inverter core_clk_leaf_[incr count]
    }
    invert_pins [clock_loads $gated] $core_gated_inverter core_clk_gated_[incr count]
}
puts "core_clk: $count inverters by hand"
detailed_placement

# The leaves are held while the builder runs. Left free, it sized them down
# by load and then buffered behind 370 of them against its slew aim, which
# took the base's mean arrival from 1.49 to 1.55 ns at slow, past the trim.
set hand_leaves [get_cells core_clk_leaf_*]
set_dont_touch $hand_leaves

# Trees. IHP's Liberty limits every net to a fanout of 8, clock nets too.
# Leaves are sized for the slew that sign-off allows rather than the
# library's own aim, which gave mostly buf_8 leaves.
clock_tree_synthesis -buf_list $clock_cells -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
    -max_slew $clock_leaf_slew {*}$clock_tree_options
report_cts
unset_dont_touch $hand_leaves

# Tree of hclk by hand. Nearly every hclk register sits behind a clock gate,
# and the builder put three levels ahead of the gates and two behind them,
# which made the mean arrival 0.3 ns later than release 1.2's. Its hclk
# cells are taken out, and the tree is built again with one level between
# the root and the gates, and leaf buffers only where a gate or the root
# has more registers than the fanout limit allows.

# A buffer at the centre of the pins that it is to drive
proc drive_pins {iterms cell name} {
    set x 0
    set y 0
    set pins {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
        set inst [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
        lappend pins [get_pins $inst/[[$iterm getMTerm] getName]]
    }
    set count [llength $iterms]
    set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    insert_buffer -load_pins $pins -buffer_cell $cell -location $location -buffer_name $name -net_name $name
}

set fabric_buffers {}
set fabric_gates {}
set fabric_root [$block findInst [get_full_name [lindex [dict get $held hclk] 0]]]
set nets [list [[$fabric_root findITerm X] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [clock_loads $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {$master in $clock_cells} {
            lappend fabric_buffers [$inst getName]
            lappend nets [[$inst findITerm X] getNet]
        } elseif {$master eq $clock_gate_cell} {
            lappend fabric_gates $inst
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} { lappend nets $gated }
        }
    }
}
puts "hclk: [llength $fabric_buffers] buffers of the builder removed, [llength $fabric_gates] clock gates"
if {[llength $fabric_buffers]} { remove_buffers $fabric_buffers }


# A gate with more registers than two levels of eight can serve gets a copy
# beside each share of them
set reach [expr {$clock_cluster_size * $clock_cluster_size}]
set copies 0
foreach gate $fabric_gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL" || [llength [clock_loads $gated]] <= $reach} continue
    foreach group [lrange [pin_groups [clock_loads $gated] $reach] 1 end] {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy[incr copies]]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated getName]_copy$copies]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        set box [$gate getBBox]
        $copy setLocation [$box xMin] [$box yMin]
        $copy setPlacementStatus PLACED
        lappend fabric_gates $copy
    }
}
puts "hclk: $copies copies of clock gates"

# Behind each gate, one inverter beside it and inverting leaves of at most
# eight registers. The single-strength gate cell took 0.36 ns at slow to
# drive three buffers spread over its registers; with one small cell as its
# load it takes 0.19 ns.
set fabric_cells {}
set count 0
foreach gate $fabric_gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set loads [clock_loads $gated]
    if {[llength $loads] <= $clock_cluster_size} {
        lappend fabric_cells [drive_pins $loads $fabric_gated_buffer hclk_gated]
        continue
    }
    foreach group [pin_groups $loads $clock_cluster_size] {
        lappend fabric_cells [invert_pins $group $fabric_leaf_inverter hclk_leaf_[incr count]]
    }
    lappend fabric_cells [invert_pins [clock_loads $gated] $fabric_gated_inverter hclk_gated_[incr count]]
}

# The registers without a gate get the same inverters as those behind one,
# and a buffer in the gate's place, so that their arrival stays near the rest
set root_net [[$fabric_root findITerm X] getNet]
set registers [lmap iterm [clock_loads $root_net] {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} continue
    set iterm
}]
set leaves [lmap group [pin_groups $registers $clock_cluster_size] {
    invert_pins $group $fabric_spread_inverter hclk_leaf_[incr count]
}]
set leaf_pins [lmap leaf $leaves { $leaf findITerm A }]
foreach group [pin_groups $leaf_pins $fabric_balance_group] {
    set middle [invert_pins $group $fabric_gated_inverter hclk_gated_[incr count]]
    lappend fabric_cells {*}$leaves $middle [drive_pins [list [$middle findITerm A]] $fabric_balance_buffer hclk_balance]
}

# Root and one level of branches, both inverting. Two inverters in place of
# two buffers save two of the four stages between the pin and the gates.
set branches [pin_groups [clock_loads $root_net] $clock_cluster_size]
if {[llength $branches] < 2 || [llength $branches] > $clock_cluster_size} {
    error "hclk: [llength $branches] branches, where the inverting root and branches need 2 to $clock_cluster_size"
}
foreach group $branches {
    lappend fabric_cells [invert_pins $group $fabric_branch_inverter hclk_branch_[incr count]]
}
set location [list [[$fabric_root getBBox] xMin] [[$fabric_root getBBox] yMin]]
set source [[$fabric_root findITerm A] getNet]
unset_dont_touch [dict get $held hclk]
odb::dbInst_destroy $fabric_root
set fabric_root [odb::dbInst_create $block [[ord::get_db] findMaster $fabric_root_inverter] hclk_root]
[$fabric_root findITerm A] connect $source
[$fabric_root findITerm Y] connect $root_net
$fabric_root setLocation {*}$location
$fabric_root setPlacementStatus FIRM
dict set held hclk [get_cells hclk_root]
set_dont_touch [dict get $held hclk]
supply_connections
puts "hclk: [llength $fabric_cells] cells by hand"
detailed_placement

# Trim to the mean arrival that the chip balances to. Each combination of
# smaller held cells is timed, and the one whose mean at the slow corner
# comes nearest the target is kept. The builder's cells behind the root are
# sized together as one more step: a size of the trunk or root alone moved
# core_clk's mean by 8, 80 or 125 ps, and the cells behind the root by 43.
# A tree later than its target is only reported, since its held cells are
# the largest already. A clock without a target keeps its tree as built.
set ::clock_tree_built 1
estimate_parasitics -placement

proc mean_arrival {clock} {
    set times {}
    dict for {pin time} [dict get [::clock_arrival::sinks $clock] slow] {
        if {![string match RM_* [get_property [$pin instance] ref_name]]} { lappend times $time }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

dict for {clock cells} $held {
    set mean [mean_arrival $clock]
    if {![dict exists $clock_mean_targets $clock]} {
        puts [format "%s mean %.3f ns at slow, no target" $clock $mean]
        continue
    }
    set target [dict get $clock_mean_targets $clock]
    puts [format "%s mean %.3f ns at slow, target %.3f ns" $clock $mean $target]
    if {$mean > $target + $clock_trim_step} {
        puts [format "%s is %.3f ns late, with its held cells at the largest size" $clock [expr {$mean - $target}]]
    }
    if {$mean >= $target - $clock_trim_step} continue

    set steps [lmap cell $cells { list $cell }]
    foreach iterm [[$block findInst [get_full_name [lindex $cells 0]]] getITerms] {
        if {[$iterm isOutputSignal]} { set root_net [$iterm getNet] }
    }
    set behind [lmap iterm [clock_loads $root_net] {
        if {[[[$iterm getInst] getMaster] getName] ni $clock_cells} continue
        get_cells [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
    }]
    if {[llength $behind]} { lappend steps $behind }

    set combinations {{}}
    foreach step $steps {
        set combinations [concat {*}[lmap combination $combinations {
            lmap size [dict get $clock_trim_cells $clock] { linsert $combination end $size }
        }]]
    }
    unset_dont_touch $cells
    set trimmed [concat {*}$steps]
    set built [lmap cell $trimmed { get_property $cell ref_name }]
    set best {}
    set best_error [expr {$target - $mean}]
    foreach combination $combinations {
        foreach step $steps size $combination {
            foreach cell $step { replace_cell $cell $size }
        }
        estimate_parasitics -placement
        set error [expr {abs([mean_arrival $clock] - $target)}]
        if {$error < $best_error} {
            set best $combination
            set best_error $error
        }
    }
    foreach cell $trimmed size $built { replace_cell $cell $size }
    foreach step $steps size $best {
        foreach cell $step { replace_cell $cell $size }
    }
    set_dont_touch $trimmed
    estimate_parasitics -placement
    puts [format "%s trimmed to %s: mean %.3f ns at slow" $clock [expr {[llength $best] ? $best : "the sizes as built"}] [mean_arrival $clock]]
}

# Spare flops, now leaves of the trees, are held like the other spares
set_dont_touch [get_cells spare_*_flop_*]

# Port budgets follow the tree: the constraints are read again, so that
# at_mean_arrival gives each port its reference pins.
read_constraints

estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corners 9_cts
report_design_area

save_stage 9_cts
