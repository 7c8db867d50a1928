# Scan flops: each flip-flop becomes its scan twin, with its enable on scan_en

source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

# The instance is made anew, since the twin has two pins more than the flop,
# and takes back the flop's name once the flop is gone.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_twins $master]]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}_scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"
if {!$swapped} { error "no flip-flop was swapped for a scan twin" }

supply_connections
save_stage 2_scan
