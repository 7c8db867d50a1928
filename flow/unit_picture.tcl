# Placement coloured by unit, with a table of where each unit's cells sit

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Colour groups: highlight group, its colour, legend text, units.
# Neighbouring echo windows take different colours so that a window that
# drifts over the other SRAM of its pair shows. Groups 8 and 12 need a GUI
# with 16 highlight groups, as the installed one has.
set groups {
  {0 #00ff00 "sample input, feedforward filter" {u_sample_input u_feedforward}}
  {2 #00ffff "feedback filter" {u_feedback}}
  {8 #ffa500 "echo windows 0 and 2" {echo[0].u_window echo[2].u_window}}
  {1 #ffff00 "echo windows 1 and 3" {echo[1].u_window echo[3].u_window}}
  {3 #ff00ff "coefficient banks and port" {u_ff_bank u_fb_bank u_echo_bank u_coefficient_port}}
  {4 #ff0000 "combiner, error unit, lock detector" {u_combiner u_error_unit u_lock_detector}}
  {7 #0000ff "fabric registers and crossings" {u_ahb_registers u_config_transfer u_coefficient_access u_status_transfer u_fabric_reset}}
  {12 #ffc0cb "top level, core reset" {top u_core_reset}}
}
set units {}
foreach group $groups {
  foreach unit [lindex $group 3] {
    lappend units $unit
    set group_of($unit) $group
  }
}
lappend units flow

# Sort the cells into units
# Synthesis keeps the RTL hierarchy as a name prefix and names top-level cells
# _N_. Every other name without a prefix is a buffer or repair cell of the
# flow. Fill, tap and antenna cells are left out.
foreach unit $units {
  set members($unit) {}
  set boxes($unit) {}
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isFiller] || $type in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    continue
  }
  set name [$inst getName]
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] == 1} {
    set unit [expr {[regexp {^_\d+_$} $name] ? "top" : "flow"}]
  } else {
    set unit [lindex $parts 0]
    if {![info exists group_of($unit)]} {
      set unit [join [lrange $parts 0 1] .]
    }
    if {![info exists group_of($unit)]} {
      error "unit_picture: $name belongs to no known unit"
    }
  }
  lappend members($unit) $name
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros [list $unit $name [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  lappend boxes($unit) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Spread of each unit
set lines [list [format "%-22s %-8s %6s %9s %15s %31s %31s" unit colour cells "area um2" \
  "centroid um" "cell box um" "central 90% box um"]]
foreach unit $units {
  set count [llength $boxes($unit)]
  if {$count == 0} {
    if {$unit eq "flow"} {
      continue
    }
    error "unit_picture: unit $unit has no cells in $::env(DEF)"
  }
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  set centres_x {}
  set centres_y {}
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach box $boxes($unit) {
    lassign $box xl yl xh yh
    set cell_area [expr {double($xh - $xl) * ($yh - $yl)}]
    set area [expr {$area + $cell_area}]
    set sum_x [expr {$sum_x + $cell_area * ($xl + $xh) / 2.0}]
    set sum_y [expr {$sum_y + $cell_area * ($yl + $yh) / 2.0}]
    lappend centres_x [expr {($xl + $xh) / 2.0}]
    lappend centres_y [expr {($yl + $yh) / 2.0}]
    set x0 [expr {min($x0, $xl)}]
    set y0 [expr {min($y0, $yl)}]
    set x1 [expr {max($x1, $xh)}]
    set y1 [expr {max($y1, $yh)}]
  }
  set low [expr {int(0.05 * $count)}]
  set high [expr {max($low, int(ceil(0.95 * $count)) - 1)}]
  set centres_x [lsort -real $centres_x]
  set centres_y [lsort -real $centres_y]
  set colour [expr {$unit eq "flow" ? "grey" : [lindex $group_of($unit) 1]}]
  lappend lines [format "%-22s %-8s %6d %9.0f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" \
    $unit $colour $count [expr {$area / $dbu / $dbu}] \
    [expr {$sum_x / $area / $dbu}] [expr {$sum_y / $area / $dbu}] \
    [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] \
    [expr {[lindex $centres_x $low] / $dbu}] [expr {[lindex $centres_y $low] / $dbu}] \
    [expr {[lindex $centres_x $high] / $dbu}] [expr {[lindex $centres_y $high] / $dbu}]]
}

lappend lines "" [format "%-22s %-8s %-6s %31s" macro colour orient "box um"]
foreach macro [lsort -index 1 $macros] {
  lassign $macro unit name orient xl yl xh yh
  lappend lines [format "%-22s %-8s %-6s %7.1f %7.1f %7.1f %7.1f" $unit [lindex $group_of($unit) 1] $orient \
    [expr {$xl / $dbu}] [expr {$yl / $dbu}] [expr {$xh / $dbu}] [expr {$yh / $dbu}]]
}
lappend lines "" "The centroid is weighted by cell area. Cells of the flow (buffers, repair," \
  "clock tree) are left grey in the picture."

set table [open $::env(UNIT_TABLE) w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]

# Where the pin groups sit, for their labels
set pin_groups {
  {"samples in" {in_sample* in_valid core_clk core_rst_n} {left center} 10 0}
  {"timing error out" {te_*} {top center} 0 -10}
  {"video out" {vid_*} {right center} -10 0}
  {"AHB-Lite and scan" {h* scan_*} {bottom center} 0 25}
}
set pin_labels {}
foreach pin_group $pin_groups {
  lassign $pin_group text patterns anchor offset_x offset_y
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$bterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        break
      }
    }
  }
  if {$x0 == Inf} {
    error "unit_picture: no pins match $patterns"
  }
  lappend pin_labels [list $text $anchor \
    [expr {($x0 + $x1) / 2.0 / $dbu + $offset_x}] [expr {($y0 + $y1) / 2.0 / $dbu + $offset_y}]]
}

# Picture
# Highlighting needs the GUI, which runs here offscreen for this one proc.
proc draw_units {} {
  global groups members macros pin_labels block dbu

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  foreach group $groups {
    lassign $group highlight colour text group_units
    foreach unit $group_units {
      foreach name $members($unit) {
        gui::highlight_inst $name $highlight
      }
    }
  }

  # Legend in the notch, which holds no cells
  # Labels are sized in pixels, so their spacing follows the resolution.
  set resolution 1.6
  set line [expr {20 * $resolution}]
  set die [$block getDieArea]
  set legend_x [expr {[$die xMin] / $dbu + $line}]
  set legend_y [expr {[$die yMax] / $dbu - $line}]
  foreach group $groups {
    lassign $group highlight colour text
    add_label -position [list $legend_x $legend_y] -anchor "left center" -color $colour -size 12 $text
    set legend_y [expr {$legend_y - $line}]
  }
  add_label -position [list $legend_x $legend_y] -anchor "left center" -color gray -size 12 \
    "grey: flow buffers, repair, clock tree"

  foreach macro $macros {
    lassign $macro unit name orient xl yl xh yh
    regexp {\[(\d)\]} $unit -> window
    add_label -position [list [expr {($xl + $xh) / 2.0 / $dbu}] [expr {($yl + $yh) / 2.0 / $dbu}]] \
      -anchor center -color white -size 12 "SRAM $window"
  }
  foreach pin_label $pin_labels {
    lassign $pin_label text anchor x y
    add_label -position [list $x $y] -anchor $anchor -color white -size 11 $text
  }

  gui::fit
  save_image -resolution $resolution $::env(PICTURE)
}

set start [clock seconds]
gui::show draw_units false

# save_image only warns when it cannot write
if {![file exists $::env(PICTURE)] || [file mtime $::env(PICTURE)] < $start} {
  error "unit_picture: no picture written to $::env(PICTURE)"
}
