# Metal fill on the routed layout, and the final database, DEF, netlist and
# parasitics

source [file join [file dirname [info script]] common.tcl]

open_stage 12_eco {slow fast}
set ::clock_tree_built 1
read_constraints
source $wire_values
set_extraction_rules_file $extraction_rules

# Nets with little setup slack get the wider distances of the fill rules.
# Fill at the kit's least distance from every net took 0.22 ns from the
# longest paths, so a net is spared below the margin and twice that loss.
extract_corners unfilled
file delete {*}[glob [file join $::env(LAYOUT) unfilled*.spef]]
set spared_slack [expr {$setup_margin + 0.45}]
set spared [file join $::env(LAYOUT) fill_spared.txt]
set channel [open $spared w]
foreach net [get_nets *] {
    foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $spared_slack} {
            puts $channel [get_full_name $net]
            break
        }
    }
}
close $channel

# Metal fill, as rectangles that flow/fill.py places in the routed layout
set boxes [file join $::env(LAYOUT) fill_boxes.txt]
set here [file dirname [info script]]
set local_rules {}
foreach path $fill_local_rules { lappend local_rules --local-rules $path }
exec python3 [file join $here fill.py] [file join $::env(LAYOUT) 12_eco.def] --rules [file join $here fill_rules.toml] {*}$local_rules \
    --map $platform/sg13g2.map --lef $tech_lef --lef $cell_lef --lef $sram_lef --spared $spared --out $boxes \
    >@ stdout 2>@ stderr
set block [ord::get_db_block]
set channel [open $boxes]
while {[gets $channel line] >= 0} {
    lassign $line name x0 y0 x1 y1
    odb::dbFill_create $block 0 0 [[ord::get_db_tech] findLayer $name] \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}
close $channel
puts "fill shapes [llength [$block getFills]]"

# The database and DEF go out before extraction, which drops the router's patches
save_stage 13_fill
save_stage final
write_verilog [file join $::env(LAYOUT) final.v]

extract_corners final
report_corners 13_fill
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_design_area
