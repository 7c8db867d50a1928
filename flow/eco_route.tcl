# Routing of a metal-only ECO: the changed nets on Metal1 to Metal3, with
# every other net held as it is

source [file join [file dirname [info script]] common.tcl]

# A scratch session from the edited DEF. The router moves neighbours and
# routes FIXED wires badly, so every net that the edit left alone becomes a
# special net whose shapes are special wires, which the router never moves.
# Such a session can't be saved: only the changed nets' wiring leaves it.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [file join $::env(LAYOUT) eco_edit.def]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Changed nets: a name a line, as the DEF writes it, and an optional kind
set changed {}
set channel [open [file join $::env(LAYOUT) eco_nets.txt]]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([^#\s]\S*)} $line -> name]} {
        if {[$block findNet $name] eq "NULL"} { error "eco_nets.txt: no net $name in eco_edit.def" }
        dict set changed $name 1
    }
}
close $channel
if {![dict size $changed]} { error "eco_nets.txt names no net" }

# Wiring faults of the edit: the pins that nets gained or lost show as
# opens and dead ends, so each faulty net must be on the list
proc wiring_faults {} {
    with_output_to_variable text { check_wiring -verbose }
    set faults {}
    foreach {line kind net} [regexp -all -inline -line {^(\w+) (\S+) \S+ \(} $text] {
        dict lappend faults $net $kind
    }
    return $faults
}
set unlisted {}
foreach net [dict keys [wiring_faults]] {
    if {![dict exists $changed $net]} { lappend unlisted $net }
}
if {[llength $unlisted]} { error "eco_nets.txt lacks nets whose wiring no longer fits their pins: $unlisted" }

# The new wires are routed as if there were no fill. The fill stage then
# clears the fill along them.
foreach fill [$block getFills] { odb::dbFill_destroy $fill }

# Held nets, and the place of every Via3
set via3_boxes {}
proc via3_box {via box} {
    foreach layer_box [$via getBoxes] {
        if {[[$layer_box getTechLayer] getName] eq "Via3"} {
            lappend ::via3_boxes $box
            return
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} { continue }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            via3_box $via [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
                via3_box [$shape getTechVia] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
    lappend held $net
}
puts "held [llength $held] nets with $held_shapes shapes"

# Changed nets keep their wires. The router cuts the branches to pins that a
# net lost and routes only what joins its new pins, so the part of a net on
# Metal4 and Metal5 stays as it is. It leaves alone a net that is left with
# one pin, such as a tie cell whose loads all moved, so such a net loses its
# wire here. Tie nets come with dont_touch, which would keep the router off
# them.
set reach [ord::microns_to_dbu 30.0]
set regions {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    $net setDoNotTouch 0
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "ECO route: $name has one pin or none and no wire now"
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            lappend xs [$shape xMin] [$shape xMax]
            lappend ys [$shape yMin] [$shape yMax]
            if {[$shape isVia]} {
                via3_box [$shape getTechVia] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    lappend regions [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
}

# Via3 is the lowest frozen mask. An obstruction on it over every changed
# net's box and 30 um around, with a hole at each Via3 that is there
# already, keeps new wire off Metal4 and above. The router's top layer stays
# at Metal5, since it routes anew every net that has wire above its top
# layer, and it takes an old via under an obstruction for a fault and
# reroutes its net. A hole reaches 0.45 um beyond its via, which leaves no
# room for a second cut at Via3's spacing of 0.22 um.
set clearance [ord::microns_to_dbu 0.45]
set via3_layer [$tech findLayer Via3]
set die [$block getDieArea]
set obstructions 0
foreach region $regions {
    lassign $region rx0 ry0 rx1 ry1
    set rx0 [expr {max($rx0, [$die xMin])}]
    set ry0 [expr {max($ry0, [$die yMin])}]
    set rx1 [expr {min($rx1, [$die xMax])}]
    set ry1 [expr {min($ry1, [$die yMax])}]
    set holes {}
    set edges [list $rx0 $rx1]
    foreach box $via3_boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0 - $clearance, $rx0)}]
        set y0 [expr {max($y0 - $clearance, $ry0)}]
        set x1 [expr {min($x1 + $clearance, $rx1)}]
        set y1 [expr {min($y1 + $clearance, $ry1)}]
        if {$x0 >= $x1 || $y0 >= $y1} { continue }
        lappend holes [list $x0 $y0 $x1 $y1]
        lappend edges $x0 $x1
    }
    # The region less the holes, in columns between the holes' edges
    set edges [lsort -integer -unique $edges]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
        }
        set bottom $ry0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $bottom} {
                odb::dbObstruction_create $block $via3_layer $left $bottom $right $y0
                incr obstructions
            }
            set bottom [expr {max($bottom, $y1)}]
        }
        if {$bottom < $ry1} {
            odb::dbObstruction_create $block $via3_layer $left $bottom $right $ry1
            incr obstructions
        }
    }
}
puts "Via3 kept clear by $obstructions obstructions around [llength $regions] nets"

# The flow's layers and adjustments, cut at Metal3 for the global route. The
# detailed route may also use Metal1, since spare outputs that were never
# wired often lie under other nets' Metal2.
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $bottom_layer-Metal3
foreach {layer adjustment} $layer_adjustments {
    if {$layer in {Metal2 Metal3}} { set_global_routing_layer_adjustment $layer $adjustment }
}
global_route -verbose
set drc_report [file join $::env(LAYOUT) eco_route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer $top_layer -bridge_antennas

# Markers on the changed nets stop the stage. The report also holds release
# 1.1's 26 markers where ports meet the notch.
set report [read [set channel [open $drc_report]]]
close $channel
set markers 0
set ours 0
foreach entry [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $report] {
    incr markers
    foreach source [regexp -all -inline {net:\S+} $entry] {
        if {[dict exists $changed [string range $source 4 end]]} {
            puts "ECO route: $entry"
            incr ours
            break
        }
    }
}
puts "router markers $markers, on changed nets $ours"

# Antennas of the changed nets, cured by the router with bridges only. The
# figure of a net is its highest ratio as a share of the rule's limit.
set antenna_report [open [file join $::env(LAYOUT) eco_route_antenna.rpt] w]
set antenna_nets 0
set antenna_figures {}
foreach name [dict keys $changed] {
    with_output_to_variable text { check_antennas -verbose -net $name }
    puts $antenna_report $text
    set worst 0.0
    set worst_layer ""
    foreach line [split $text \n] {
        if {[regexp {Layer:\s+(\S+)} $line -> layer]} { continue }
        if {[regexp {area ratio:\s+([\d.]+)} $line -> ratio]} { continue }
        if {[regexp {Required ratio:\s+([\d.]+)} $line -> limit] && $limit > 0 && $ratio / $limit > $worst} {
            set worst [expr {$ratio / $limit}]
            set worst_layer $layer
        }
    }
    lappend antenna_figures [format "antenna %s: %.1f%% of the limit on %s" $name [expr {100 * $worst}] $worst_layer]
    if {[ant::check_net_violation $name]} {
        puts "ECO route: antenna violation on $name"
        incr antenna_nets
    }
}
close $antenna_report
puts "antenna violations on changed nets $antenna_nets"

# Opens and dead ends on the changed nets
set opens {}
dict for {net kinds} [wiring_faults] {
    puts "ECO route: $net has [lsort -unique $kinds]"
    lappend opens $net
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && $name ni $opens} {
        lappend opens $name
    }
}

set channel [open [file join $::env(LAYOUT) eco_route.txt] w]
puts $channel "router markers $markers, on changed nets $ours"
puts $channel [join $antenna_figures \n]
puts $channel "changed nets with an open or a dead end: [llength $opens] $opens"
close $channel

# The held nets' special wires go before the DEF is written
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def [file join $::env(LAYOUT) eco_scratch.def]

if {$ours || $antenna_nets || [llength $opens]} {
    error "ECO route FAILED on Metal1 to Metal3: $ours router markers and $antenna_nets antenna violations on changed nets,\
        opens on: $opens. Free Metal4 for the nets named above, or change the edit."
}

# The changed nets' wiring, checked against the frozen layers, and the fill
# that it clears
set here [file dirname [info script]]
exec python3 [file join $here eco_fill.py] [file join $::env(LAYOUT) eco_edit.def] [file join $::env(LAYOUT) eco_scratch.def] \
    --nets [file join $::env(LAYOUT) eco_nets.txt] --rules [file join $here fill_rules.toml] --lef $tech_lef \
    --wires [file join $::env(LAYOUT) eco_wires.def] --removed [file join $::env(LAYOUT) eco_fill_removed.txt] \
    --summary [file join $::env(LAYOUT) eco_fill.txt] >@ stdout 2>@ stderr
