# Echo window SRAMs on core_clk

# A window reads its SRAM on the phase 1 edge, and the capture register at
# the macro's pins loads on the boundary, two edges later, with no access
# between. An assertion in the window holds this in every bench run. The
# SRAM's clock-to-output at slow (6.25 ns) does not fit one 150 MHz cycle.
set echo_sram_clocks [get_pins -hierarchical {*store.macro/A_CLK}]
set echo_captures [get_cells -hierarchical {*captured[*]$_DFF_PN0_}]

# Setup of the capture over the two cycles from its read
set_multicycle_path 2 -setup -from $echo_sram_clocks -to $echo_captures
# Hold of the capture against the read edge itself
set_multicycle_path 1 -hold -from $echo_sram_clocks -to $echo_captures
