# Scan chains by location: 0 to 7 on core_clk registers, 8 on hclk registers

source [file join [file dirname [info script]] common.tcl]

open_stage 6_spares
read_constraints
source $wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A register whose output feeds only the data pin of one other register
# (a synchronizer's first stage, or a delay line) is kept just ahead of it,
# so that no chain adds a reader to a synchronizer stage or ends on one.
proc successor {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return "" }
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return "" }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D"} { return "" }
    if {[[[$load getInst] getMaster] getName] ni $::scan_masters} { return "" }
    return [$load getInst]
}

# Strings of registers that stay together, each led by a register that no
# other register of its clock feeds in this way
proc strings {insts} {
    set next {}
    set led {}
    foreach inst $insts {
        set after [successor $inst]
        if {$after ne "" && $after in $insts} {
            dict set next $inst $after
            dict set led $after 1
        }
    }
    set found {}
    foreach inst $insts {
        if {[dict exists $led $inst]} continue
        set string [list $inst]
        while {[dict exists $next [lindex $string end]]} { lappend string [dict get $next [lindex $string end]] }
        lappend found $string
    }
    return $found
}

# Order strings up one half of an area and down the other, so that a chain
# starts and ends near the south edge, where its pins are.
proc serpentine {strings} {
    set placed [lmap string $strings { list {*}[centre [lindex $string 0]] $string }]
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set up [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    lmap item [concat $up $down] { lindex $item 2 }
}

# A chain that ends on a register that also drives an output port gives the
# scan output the same signal as that port, so the last string that drives
# no port is moved to the end.
proc drives_port {inst} {
    set net [[$inst findITerm Q] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

proc clear_end {strings} {
    for {set index [expr {[llength $strings] - 1}]} {$index >= 0} {incr index -1} {
        set string [lindex $strings $index]
        if {![drives_port [lindex $string end]]} {
            return [concat {*}[lreplace $strings $index $index] $string]
        }
    }
    error "every string of the chain ends on a register that drives a port"
}

# Splits strings into so many groups of about equal registers, west to east
proc strips {strings count} {
    set placed [lsort -integer -index 0 [lmap string $strings { list {*}[centre [lindex $string 0]] $string }]]
    set total 0
    foreach item $placed { incr total [llength [lindex $item 2]] }
    set groups {}
    set group {}
    set taken 0
    foreach item $placed {
        lappend group [lindex $item 2]
        incr taken [llength [lindex $item 2]]
        if {$taken >= $total * ([llength $groups] + 1) / $count && [llength $groups] < $count - 1} {
            lappend groups $group
            set group {}
        }
    }
    lappend groups $group
    return $groups
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

proc stitch {chain registers} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $registers {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    # The port was tied low until now
    set port [$::block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    if {$tie ne "NULL"} {
        $port disconnect
        if {![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
            set driver [[lindex [$tie getITerms] 0] getInst]
            odb::dbNet_destroy $tie
            odb::dbInst_destroy $driver
        }
    }
    $port connect $previous
}

# Registers by clock
foreach clock {core_clk hclk} {
    set registers($clock) {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] in $scan_masters} { lappend registers($clock) $inst }
    }
}
set chained [expr {[llength $registers(core_clk)] + [llength $registers(hclk)]}]
set scan_flops [llength [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ni $scan_masters} continue; set inst }]]
if {$chained != $scan_flops} { error "$scan_flops scan flops, but only $chained on core_clk or hclk" }

set chain 0
foreach group [strips [strings $registers(core_clk)] $core_chain_count] {
    set order [clear_end [serpentine $group]]
    stitch $chain $order
    puts "chain $chain: [llength $order] core_clk registers"
    incr chain
}
set order [clear_end [serpentine [strings $registers(hclk)]]]
stitch $chain $order
puts "chain $chain: [llength $order] hclk registers"

# Buffer trees for scan_en and the new nets
estimate_parasitics -placement
repair_design

save_stage 7_stitch
