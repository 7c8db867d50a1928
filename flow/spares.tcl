# Spare cells for metal-only fixes

source [file join [file dirname [info script]] common.tcl]

open_stage 6_place
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

# Grid over the L, its points at most spare_pitch apart: a point is kept
# where rows cover a square of twice the margin around it, which leaves out
# the notch, the SRAM keep-outs and the core's edge.
set core [$block getCoreArea]
set spare_columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu)))}]
set spare_rows [expr {int(ceil([$core dy] / ($spare_pitch * $dbu)))}]
set spare_margin 25.0
set row_boxes [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]

proc on_rows {x y} {
    foreach box $::row_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y < $y2} { return 1 }
    }
    return 0
}

set reach [expr {round($spare_margin * $dbu)}]
set points {}
for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns)}]
    for {set row 0} {$row < $spare_rows} {incr row} {
        set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows)}]
        set covered 1
        foreach dx [list -$reach 0 $reach] {
            foreach dy [list -$reach 0 $reach] {
                if {![on_rows [expr {$x + $dx}] [expr {$y + $dy}]]} { set covered 0 }
            }
        }
        if {$covered} { lappend points [list $x $y] }
    }
}
puts "spare clusters: [llength $points] of $spare_columns x $spare_rows grid points"
if {![llength $points]} { error "no grid point lies on the rows" }

# Clusters with a second flop on hclk (spare_hclk_clusters) are chosen where
# bus registers are at least a quarter of the registers within 60 um, so
# that a fix in the hclk domain needs no clock wiring and stays on chain 8.
# The choice is pinned in the settings, so the spare set stays the same when
# the logic around it moves, and the rule is reported here beside it.
set bus_registers {}
foreach cell [all_registers -clock [get_clocks hclk]] { dict set bus_registers [get_full_name $cell] 1 }
set registers {}
foreach cell [all_registers] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    lappend registers [list [dict exists $bus_registers [get_full_name $cell]] [$box xCenter] [$box yCenter]]
}
set near [expr {60.0 * $dbu}]
set chosen {}
set index 0
foreach point $points {
    lassign $point x y
    set bus 0
    set all 0
    foreach item $registers {
        lassign $item on_bus rx ry
        if {hypot($rx - $x, $ry - $y) > $near} continue
        incr all
        incr bus $on_bus
    }
    if {$all && 4 * $bus >= $all} { lappend chosen $index }
    incr index
}
puts "clusters where bus registers are a quarter within 60 um: $chosen; pinned: $spare_hclk_clusters"

set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lappend scan_flops [list $inst [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]]
}

# Scan enable: the spare flop joins the SCE net of the nearest scan flop
# that leaves room under the fanout limit of 8. The swapped flops' enables
# now come through inverter pairs, so a net of the tree taken at random
# could carry scan_en inverted.
proc enable_net {x y} {
    set best ""
    set nearest 0
    foreach item $::scan_flops {
        lassign $item inst fx fy
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $net
            set nearest $distance
        }
    }
    if {$best eq ""} { error "no scan_en net near ($x, $y) has room for a spare flop" }
    return $best
}

proc add_cell {master name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Clusters: gates and flops first, then ties enough for a fanout of at most
# 8 each. Cells start in two rows at the point and are legalised by the
# detailed placement.
set gates {nand sg13g2_nand2_1 2 nor sg13g2_nor2_1 2 inv sg13g2_inv_1 2 mux sg13g2_mux2_1 1}
set flop_master sg13g2_sdfrbpq_1
set clock_nets [dict create core_clk [[$block findBTerm core_clk] getNet] hclk [[$block findBTerm hclk] getNet]]
set row_pitch [expr {round($row_height * $dbu)}]
set site_pitch [expr {round($site_width * $dbu)}]
set held_cells {}
set held_nets {}
set counts {}
set cluster 0
foreach point $points {
    lassign $point x y
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_pitch * $row_pitch}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_pitch * $site_pitch}]
    set low_pins {}
    set high_pins {}
    set next_x $x

    foreach {kind master count} $gates {
        for {set n 0} {$n < $count} {incr n} {
            set inst [add_cell $master spare_${cluster}_${kind}_$n $next_x $y]
            set next_x [expr {$next_x + [[$inst getMaster] getWidth]}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend low_pins $iterm }
            }
            lappend held_cells [$inst getName]
            dict incr counts $master
        }
    }

    set clocks {core_clk}
    if {$cluster in $spare_hclk_clusters} { lappend clocks hclk }
    set next_x $x
    set n 0
    foreach clock $clocks {
        set flop [add_cell $flop_master spare_${cluster}_flop_$n $next_x [expr {$y + $row_pitch}]]
        set next_x [expr {$next_x + [[$flop getMaster] getWidth]}]
        [$flop findITerm CLK] connect [dict get $clock_nets $clock]
        [$flop findITerm SCE] connect [enable_net $x $y]
        lappend low_pins [$flop findITerm D]
        lappend high_pins [$flop findITerm RESET_B]
        dict incr counts "$flop_master $clock"
        incr n
    }

    foreach {level master pins output} [list low sg13g2_tielo $low_pins L_LO high sg13g2_tiehi $high_pins L_HI] {
        set ties [expr {([llength $pins] + 7) / 8}]
        for {set n 0} {$n < $ties} {incr n} {
            set tie [add_cell $master spare_${cluster}_tie${level}_$n $next_x [expr {$y + $row_pitch}]]
            set next_x [expr {$next_x + [[$tie getMaster] getWidth]}]
            set net [odb::dbNet_create $block spare_${cluster}_${level}_$n]
            [$tie findITerm $output] connect $net
            for {set pin $n} {$pin < [llength $pins]} {incr pin $ties} {
                [lindex $pins $pin] connect $net
            }
            lappend held_cells [$tie getName]
            lappend held_nets [$net getName]
            dict incr counts $master
        }
    }
    puts [format "cluster %d at %.2f %.2f: %s" $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clocks]
    incr cluster
}

# Gates, ties and their nets are held from here on. The flops are held only
# once the clock tree stands, since the tree builder stops at a held flop on
# its clock.
set_dont_touch [concat $held_cells $held_nets]

set total 0
dict for {master count} $counts {
    puts "spare $master: $count"
    incr total $count
}
puts "spare cells: $total"

supply_connections
save_stage 6_spares
