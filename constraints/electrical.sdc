# Drive and load at the pins

# The block's timing views leave the driver to the chip, since a timing
# model would count this cell into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
