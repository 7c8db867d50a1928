# Revision 01 on release 1.1's final database: the loss-of-lock flag and the
# metal revision, wired from spare cells

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_kit {slow fast}
read_db [file join $::env(BASE_LAYOUT) final.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

# Queries

# A register by its RTL name; the database escapes the brackets of its name
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {$plain eq $name || [string first "$name\$" $plain] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "$name matches [llength $found] cells" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc master {inst} { [$inst getMaster] getName }

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "[$net getName] has no driving cell"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

# The one cell of a master pattern that reads every net given
proc reader {masters args} {
    set found {}
    foreach iterm [loads [lindex $args 0]] {
        set inst [$iterm getInst]
        if {![string match $masters [master $inst]]} continue
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : "NULL"} }]
        set all 1
        foreach net $args {
            if {$net ni $inputs} { set all 0 }
        }
        if {$all && $inst ni $found} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "[llength $found] cells of $masters read [lmap net $args { $net getName }]"
    }
    return [lindex $found 0]
}

# Every net that carries the same signal as net through plain buffers
proc copies {net} {
    while 1 {
        set source [driver $net]
        if {![string match sg13g2_buf_* [master $source]]} break
        set net [pin_net $source A]
    }
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend found $net
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [master $inst]]} { lappend pending [pin_net $inst X] }
        }
    }
    return $found
}

# The copy that is nearest to a point and can take one more load
proc nearest_copy {nets point} {
    lassign $point x y
    set best ""
    foreach copy [concat {*}[lmap net $nets { copies $net }]] {
        if {[llength [loads $copy]] >= $::fanout_limit} continue
        foreach iterm [loads $copy] {
            lassign [centre [$iterm getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $nearest} {
                set best $copy
                set nearest $distance
            }
        }
    }
    if {$best eq ""} { error "no copy of [lmap net $nets { $net getName }] can take another load" }
    return $best
}

# Anchors: registers and ports of release 1.1

set decision_mode [register u_lock_detector.decision_mode]
set lock_state [pin_net $decision_mode Q]
set core_reset [pin_net $decision_mode RESET_B]
set landed [pin_net [register u_config_transfer.core_config_landed] Q]

# CONTROL.CLEAR_OVERRUN is bit 348 of the core's configuration: adapt_enable,
# lock_enable and clear_overrun lead the 351 bits of config_t.
set clear_overrun [pin_net [register {u_config_transfer.core_config[348]}] Q]
set no_clear [pin_net [reader sg13g2_nand2_* $landed $clear_overrun] Y]

set blind_mode {}
foreach iterm [loads $lock_state] {
    set inst [$iterm getInst]
    if {[string match sg13g2_inv_* [master $inst]]} { lappend blind_mode [pin_net $inst Y] }
}

# The hold register and the fabric copy of the status load through a
# multiplexer in front of each flop, an AOI22 whose one pair holds the flop's
# own output and whose other pair takes the new data. The select of the data
# pair is the handshake's start or capture, the other its complement.
proc load_selects {register data} {
    set own [pin_net $register Q]
    foreach iterm [loads $own] {
        set gate [$iterm getInst]
        if {![string match sg13g2_a22oi_* [master $gate]]} continue
        foreach {pin partner other other_partner} {A1 A2 B1 B2 A2 A1 B1 B2 B1 B2 A1 A2 B2 B1 A1 A2} {
            if {[pin_net $gate $pin] ne $own} continue
            foreach {source select} [list $other $other_partner $other_partner $other] {
                if {[pin_net $gate $source] in [copies $data]} {
                    return [list [pin_net $gate $select] [pin_net $gate $partner]]
                }
            }
        }
    }
    error "no load multiplexer in front of [$register getName]"
}

set held_locked [register {u_status_transfer.held_status[97]}]
set fabric_locked [register {u_status_transfer.fabric_status[97]}]
lassign [load_selects $held_locked $lock_state] status_start status_hold
lassign [load_selects $fabric_locked [pin_net $held_locked Q]] status_capture status_keep
set fabric_reset [pin_net $fabric_locked RESET_B]

# Read multiplexer of the bus. STATUS (word 25) is selected where the
# fabric copy of OVERRUN enters bit 5.
set fabric_overrun [register {u_status_transfer.fabric_status[96]}]
set status_word ""
foreach iterm [loads [pin_net $fabric_overrun Q]] {
    set gate [$iterm getInst]
    if {![string match u_ahb_registers.* [$gate getName]] || ![string match sg13g2_a22oi_* [master $gate]]} continue
    set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} [[$iterm getMTerm] getName]]
    set status_word [pin_net $gate $partner]
}
if {$status_word eq ""} { error "no read select of STATUS found" }

# The decode of word 25 (0011001) is built from the bits of the next
# access word: not bit 0 and bit 1 in one NAND2B, bit 3 and not bit 2 in a
# NOR2, bit 4 and neither bit 5 nor 6 in a NOR2B. ID (word 0) is decoded
# from the same bit nets.
set word_decode [driver $status_word]
if {![string match sg13g2_nor2_* [master $word_decode]]} { error "STATUS decode is [master $word_decode]" }
foreach pin {A B} {
    set part [driver [pin_net $word_decode $pin]]
    switch -glob [master $part] {
        sg13g2_nand2b_* {
            set word_bit0_low [pin_net $part A_N]
            set word_bit1_low [pin_net $part B]
        }
        sg13g2_nand2_* { set upper_part $part }
        default { error "unexpected [master $part] in the STATUS decode" }
    }
}
foreach pin {A B} {
    set part [driver [pin_net $upper_part $pin]]
    switch -glob [master $part] {
        sg13g2_nor2_1 {
            set middle $part
        }
        sg13g2_nor2b_* {
            set word_bits56 [pin_net $part A]
            set word_bit4 [pin_net $part B_N]
        }
        default { error "unexpected [master $part] in the STATUS decode" }
    }
}
foreach pin {A B} {
    set part [driver [pin_net $middle $pin]]
    switch -glob [master $part] {
        sg13g2_inv_* { set word_bit2_low [pin_net $part A] }
        default { set word_bit3_low [pin_net $middle $pin] }
    }
}

# Terms of the read data are active low where a register's output enters
# them. New terms join bit 6 at the one of CONFIG_LANDED[6] and bit 8 at
# the one of CONFIG_LANDED[8]: config_landed is bits 63:32 of status_t.
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $layers }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            foreach box [[$shape getTechVia] getBoxes] { lappend layers [[$box getTechLayer] getName] }
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    lsort -unique $layers
}

# A term stays active low through the AND gates that gather terms, so the
# new term may join at any net of that chain. The first whose wire keeps to
# Metal1 to Metal3 is taken, else the first of all: its load moves to the new
# multiplexer, and the router cuts the wire to the old load, which must not
# take a shape off a frozen layer.
proc read_gate {bit} {
    set copy [register "u_status_transfer.fabric_status\[[expr {32 + $bit}]\]"]
    foreach iterm [loads [pin_net $copy Q]] {
        set gate [$iterm getInst]
        if {![string match u_ahb_registers.* [$gate getName]]} continue
        if {[string match sg13g2_nand* [master $gate]] || [string match sg13g2_*oi_* [master $gate]]} {
            return $gate
        }
    }
    error "no read term of bit $bit found"
}

proc read_term {bit} {
    set term [pin_net [read_gate $bit] Y]
    set first $term
    while 1 {
        set terms [loads $term]
        if {[llength $terms] != 1} { error "read term [$term getName] of bit $bit has [llength $terms] loads" }
        if {[lsearch -regexp [wire_layers $term] {^(Via3|Metal4|Via4|Metal5|TopVia1|TopMetal1)$}] < 0} {
            return $term
        }
        set gate [[lindex $terms 0] getInst]
        if {![string match sg13g2_and* [master $gate]]} { return $first }
        set term [pin_net $gate X]
    }
}

set term6 [read_term 6]
set term8 [read_term 8]

# The term of bit 8 takes its select through an inverter from a NAND2 of
# the word decode and the gate of register reads (bus out of reset, a
# register and not a coefficient read), which the term of bit 6 leaves to a
# later stage. A new constant term needs that gate.
proc inputs_of {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }
}
set term8_gate [read_gate 8]
set landed8 [pin_net [register {u_status_transfer.fabric_status[40]}] Q]
set select8 [lsearch -inline -not -exact [inputs_of $term8_gate] $landed8]
set select8_inverter [driver $select8]
set select8_nand [driver [pin_net $select8_inverter A]]
if {![string match sg13g2_inv_* [master $select8_inverter]] || ![string match sg13g2_nand2_* [master $select8_nand]]} {
    error "the select of the read term of bit 8 is not an inverted NAND2"
}
set register_read ""
foreach net [inputs_of $select8_nand] {
    if {$net ni [inputs_of [read_gate 6]]} { set register_read $net }
}
if {$register_read eq "" || ![string match sg13g2_inv_* [master [driver $register_read]]]} {
    error "no register-read gate found in the select of bit 8"
}
set register_read_low [pin_net [driver $register_read] A]

# Patch: cell, kind, clock of a flop, then pin and net pairs. A net is an
# existing one, a new one named after the cell that drives it, "keep" for
# the spare's own tie, or a choice: "any" of some nets and their buffered
# copies, or a "select" and its complement, for which the multiplexer swaps
# its data inputs. A choice takes the nearest net that can take one more
# load, once the spare is known. The register names are those of the
# patched RTL.
set patch [list \
    decision_mode_seen flop core_clk [list D $lock_state RESET_B [list any $core_reset]] \
    lock_set_low nand {} [list A decision_mode_seen B [list any {*}$blind_mode] Y lock_set_low] \
    lock_keep_low nand {} [list A lock_lost B $no_clear Y lock_keep_low] \
    lock_next nand {} [list A lock_set_low B lock_keep_low Y lock_next] \
    lock_lost flop core_clk [list D lock_next RESET_B [list any $core_reset]] \
    held_next mux {} [list A0 held_lock_lost A1 lock_lost S [list select $status_start $status_hold] X held_next] \
    held_lock_lost flop core_clk [list D held_next RESET_B keep] \
    fabric_next mux {} [list A0 fabric_lock_lost A1 held_lock_lost S [list select $status_capture $status_keep] X fabric_next] \
    fabric_lock_lost flop hclk [list D fabric_next RESET_B [list any $fabric_reset]] \
    lock_lost_low nand {} [list A $status_word B fabric_lock_lost Y lock_lost_low] \
    read_bit6 mux {} [list A0 keep A1 $term6 S lock_lost_low X read_bit6] \
    word_upper_zero nor {} [list A $word_bits56 B $word_bit4 Y word_upper_zero] \
    word_middle_any nand {} [list A $word_bit2_low B $word_bit3_low Y word_middle_any] \
    word_lower_any nand {} [list A $word_bit0_low B $word_bit1_low Y word_lower_any] \
    word_lower_zero nor {} [list A word_middle_any B word_lower_any Y word_lower_zero] \
    other_word nand {} [list A word_upper_zero B word_lower_zero Y other_word] \
    id_word nor {} [list A other_word B $register_read_low Y id_word] \
    read_bit8 mux {} [list A0 $term8 A1 keep S id_word X read_bit8] \
]

set patch_kinds {}
foreach {name kind clock pins} $patch { dict set patch_kinds $name $kind }

proc distance_to {net point} {
    lassign $point x y
    set nearest ""
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

set registers {
    decision_mode_seen decision_mode_seen
    lock_lost lock_lost
    held_lock_lost u_status_transfer.held_status[98]
    fabric_lock_lost u_status_transfer.fabric_status[98]
}

# Terms that the new read bits replace: their one load moves to the new net
set moves [list $term6 read_bit6 $term8 read_bit8]
set moved_loads {}
foreach {term name} $moves {
    dict set moved_loads $name [lmap iterm [loads $term] { $iterm getInst }]
}

# Spares by kind and clock

proc clock_of {inst} {
    set net [pin_net $inst CLK]
    while {[$net getBTerms] eq {}} {
        set net [pin_net [driver $net] A]
    }
    [lindex [$net getBTerms] 0] getName
}

set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_(nand|nor|inv|mux|flop)_\d+$} [$inst getName] -> kind]} continue
    if {$kind eq "flop"} { append kind _[clock_of $inst] }
    dict lappend free $kind $inst
}

# Place each patch cell on the free spare of its kind nearest the cells it
# connects to, taking cells in order once one of their neighbours is known.
proc is_net {value} { string match *_p_odb__dbNet $value }

# A cell is pulled by the drivers of the nets it reads, the loads of the
# net it drives, and the other patch cells it connects to. Reset trees are
# everywhere and pull nothing.
proc anchor_points {name pins} {
    set points {}
    foreach {pin net} $pins {
        if {$pin eq "RESET_B" || $net eq "keep"} continue
        if {[lindex $net 0] eq "select"} { set net [lindex $net 1] }
        if {[lindex $net 0] eq "any"} continue
        if {$net eq $name} {
            if {[dict exists $::moved_loads $name]} {
                foreach inst [dict get $::moved_loads $name] { lappend points [centre $inst] }
            }
        } elseif {[dict exists $::used $net]} {
            lappend points [centre [dict get $::used $net]]
        } elseif {[is_net $net]} {
            lappend points [centre [driver $net]]
        }
    }
    foreach {other kind clock other_pins} $::patch {
        if {$other ne $name && [dict exists $::used $other] && $name in $other_pins} {
            lappend points [centre [dict get $::used $other]]
        }
    }
    return $points
}

proc nearest_spare {name kind clock} {
    set points [anchor_points $name [dict get $::patch_pins $name]]
    if {![llength $points]} { return "" }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set pool [expr {$kind eq "flop" ? "flop_$clock" : $kind}]
    set best ""
    foreach inst [dict get $::free $pool] {
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $inst
            set nearest $distance
        }
    }
    if {$best eq ""} { error "no free spare $pool for $name" }
    return $best
}

proc take {name inst kind clock} {
    set pool [expr {$kind eq "flop" ? "flop_$clock" : $kind}]
    dict set ::free $pool [lsearch -all -inline -not -exact [dict get $::free $pool] $inst]
    dict set ::used $name $inst
}

proc give_back {name kind clock} {
    set pool [expr {$kind eq "flop" ? "flop_$clock" : $kind}]
    dict lappend ::free $pool [dict get $::used $name]
    dict unset ::used $name
}

set patch_pins {}
set patch_shape {}
foreach {name kind clock pins} $patch {
    dict set patch_pins $name $pins
    dict set patch_shape $name [list $kind $clock]
}

# First pass in order, each cell once a neighbour is known; then two
# passes that move each cell to the spare nearest all its neighbours.
set used {}
set pending $patch
while {[llength $pending]} {
    set waiting {}
    foreach {name kind clock pins} $pending {
        set inst [nearest_spare $name $kind $clock]
        if {$inst eq ""} {
            lappend waiting $name $kind $clock $pins
        } else {
            take $name $inst $kind $clock
        }
    }
    if {[llength $waiting] == [llength $pending]} {
        error "patch cells without a known neighbour: [lmap {name kind clock pins} $waiting { set name }]"
    }
    set pending $waiting
}
# Then the assignment is annealed: a cell moves to a free spare of its kind
# or swaps with a cell of its kind, and a move that lengthens the wiring is
# taken now and then while the temperature is high, so that a group of cells
# can leave a cluster together. The length is the sum of the distances from
# each cell to the fixed points it connects to and to the cells it shares a
# net with. The seed is fixed, so the result repeats.
proc pool_of {name} {
    lassign [dict get $::patch_shape $name] kind clock
    expr {$kind eq "flop" ? "flop_$clock" : $kind}
}

set fixed_points {}
set links {}
foreach {name kind clock pins} $patch {
    set points {}
    foreach {pin net} $pins {
        if {$pin eq "RESET_B" || $net eq "keep"} continue
        if {[lindex $net 0] eq "select"} { set net [lindex $net 1] }
        if {[lindex $net 0] eq "any"} continue
        if {$net eq $name} {
            if {[dict exists $moved_loads $name]} {
                foreach inst [dict get $moved_loads $name] { lappend points [centre $inst] }
            }
        } elseif {[dict exists $patch_pins $net]} {
            lappend links [list $name $net]
        } elseif {[is_net $net]} {
            lappend points [centre [driver $net]]
        }
    }
    dict set fixed_points $name $points
}

proc placed_at {} {
    set places {}
    dict for {name inst} $::used { dict set places $name [centre $inst] }
    return $places
}

proc wiring_length {places} {
    set length 0
    dict for {name points} $::fixed_points {
        lassign [dict get $places $name] x y
        foreach point $points {
            lassign $point px py
            set length [expr {$length + abs($px - $x) + abs($py - $y)}]
        }
    }
    foreach link $::links {
        lassign [dict get $places [lindex $link 0]] x0 y0
        lassign [dict get $places [lindex $link 1]] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

expr {srand(1)}
set names [dict keys $used]
set places [placed_at]
set length [wiring_length $places]
set temperature [expr {200.0 * $dbu}]
while {$temperature > 0.5 * $dbu} {
    for {set step 0} {$step < 400} {incr step} {
        set name [lindex $names [expr {int(rand() * [llength $names])}]]
        set pool [pool_of $name]
        set mates [lmap other $names { expr {$other ne $name && [pool_of $other] eq $pool ? $other : [continue]} }]
        set choices [concat [dict get $free $pool] $mates]
        set choice [lindex $choices [expr {int(rand() * [llength $choices])}]]
        set mine [dict get $used $name]
        if {$choice in $mates} {
            dict set used $name [dict get $used $choice]
            dict set used $choice $mine
        } else {
            dict set used $name $choice
        }
        set trial [placed_at]
        set trial_length [wiring_length $trial]
        set worse [expr {$trial_length - $length}]
        if {$worse <= 0 || rand() < exp(-$worse / $temperature)} {
            if {$choice ni $mates} {
                dict set free $pool [concat [lsearch -all -inline -not -exact [dict get $free $pool] $choice] [list $mine]]
            }
            set length $trial_length
        } elseif {$choice in $mates} {
            dict set used $choice [dict get $used $name]
            dict set used $name $mine
        } else {
            dict set used $name $mine
        }
    }
    set temperature [expr {$temperature * 0.9}]
}
puts [format "rev01: patch wiring about %.0f um from cells to their neighbours" [expr {$length / double($dbu)}]]

# Connections. A spare's input leaves its tie, an output gets the new net,
# and a flop's output net is its scan net, which gains the new loads.
set changed {}
proc note_change {net} {
    if {$net ne "NULL" && [$net getName] ni $::changed} { lappend ::changed [$net getName] }
}

set nets {}
dict for {name inst} $used {
    $inst setDoNotTouch 0
    if {[string match flop* [dict get $patch_kinds $name]]} {
        dict set nets $name [pin_net $inst Q]
    } else {
        set output [expr {[dict get $patch_kinds $name] eq "mux" ? "X" : "Y"}]
        if {[[$inst findITerm $output] getNet] ne "NULL"} { error "spare [$inst getName] already drives a net" }
        set net [odb::dbNet_create $block rev01_$name]
        $net setSigType SIGNAL
        dict set nets $name $net
    }
}

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    note_change $old
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    note_change $net
    if {[$iterm isInputSignal] && [llength [loads $net]] > $::fanout_limit} {
        error "[$net getName] would drive [llength [loads $net]] loads"
    }
}

foreach {term name} $moves {
    foreach iterm [loads $term] { attach $iterm [dict get $nets $name] }
}

foreach {name kind clock pins} $patch {
    set inst [dict get $used $name]
    set point [centre $inst]
    if {[dict exists $pins S] && [lindex [dict get $pins S] 0] eq "select"} {
        lassign [dict get $pins S] - select complement
        set select_copy [nearest_copy [list $select] $point]
        set complement_copy [nearest_copy [list $complement] $point]
        if {[distance_to $complement_copy $point] < [distance_to $select_copy $point]} {
            dict set pins S $complement_copy
            lassign [list [dict get $pins A0] [dict get $pins A1]] zero one
            dict set pins A0 $one
            dict set pins A1 $zero
        } else {
            dict set pins S $select_copy
        }
    }
    foreach {pin net} $pins {
        if {$net eq "keep"} continue
        if {[lindex $net 0] eq "any"} { set net [nearest_copy [lrange $net 1 end] $point] }
        if {[dict exists $nets $net]} { set net [dict get $nets $net] }
        if {![is_net $net]} { error "$name/$pin: unknown net $net" }
        attach [$inst findITerm $pin] $net
    }
}

# Used spares are held again
dict for {name inst} $used { $inst setDoNotTouch 1 }

# Hand-over: the changed nets, each with the kind that sets its distance to
# the fill (a net that release 1.1 spared stays spared), the spares used and
# the registers they became
set spared {}
set channel [open [file join $::env(BASE_LAYOUT) fill_spared.txt]]
while {[gets $channel line] >= 0} { dict set spared [string trim $line] 1 }
close $channel
set channel [open [file join $::env(LAYOUT) eco_nets.txt] w]
foreach name [lsort $changed] {
    set kind [expr {[dict exists $spared [string map {\\ {}} $name]] ? "spared" : "signal"}]
    puts $channel "$name $kind"
}
close $channel

set channel [open [file join $::env(LAYOUT) used_spares.txt] w]
dict for {name inst} $used {
    lassign [centre $inst] x y
    puts $channel [format "%s %s %s %.2f %.2f" [$inst getName] [master $inst] $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $channel

set channel [open [file join $::env(LAYOUT) register_pairs.txt] w]
foreach {name register} $registers {
    puts $channel "[[dict get $used $name] getName] $register"
}
close $channel

puts "rev01: [dict size $used] spare cells used, [llength $changed] nets changed"
save_stage eco_edit
