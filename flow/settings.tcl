# Layout settings of castlegar_dfe, by stage

# Kit: the flow's platform views of the cells, and the PDK's SRAM
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x16_c2_bm_bist
set sram_lef $sram_views/lef/$sram_master.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_views/lib/${sram_master}_slow_1p08V_125C.lib]
# The SRAM has no -40 C view: its -55 C one stands in at the fast corner
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_views/lib/${sram_master}_fast_1p32V_m55C.lib]
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Floorplan. The outline was fixed at the RTL freeze from the synthesized
# cells, their scan twins and the SRAMs at 54% starting utilization over the
# L's core (the specification's Floorplan section). It is pinned here and no
# longer follows the netlist. Release 2.0 drops the held data's multiplexers,
# so its starting utilization falls below 54% inside the same outline, and
# the check bounds it only from above.
set utilization 0.54
set utilization_ceiling 0.55
set aspect 0.831
set die_width 1592.64
set die_height 1341.9
set notch_width 530.88
set notch_height 536.76
set site CoreSite
set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34
set notch_gap 0.3
set all_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set core_chain_count 8

# Pins
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2
set pin_pitch 4.8

# Macros
set window_pattern echo*u_window*
set macro_halo 20.0
set pair_gap 40.0

# Grid
set rail_width 0.44
# TopMetal1 straps wide enough for the layer's 25% density minimum over the
# L: 42 straps of 1143.5 um on average need 9.64 um, so 10.5 um gives 27%.
set top_strap_width 10.5
# The vias from the rails up to a strap keep the 12 columns of a 5 um strap,
# so the wider straps block no more of Metal2 to Metal5 than before.
set rail_via_columns 12
set top_strap_pitch 75.6
set top_strap_offset 20.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set sram_grid_halo 10.0
set feed_pitch 150.0

# Placement
set wire_values $platform/setRC.tcl
set signal_layers Metal2-Metal5
# At the frozen outline the cells after the scan swap fill 49.6% of the rows
# left beside the SRAMs, and the tree and repair add about five points. A
# target of 0.58 spreads them over the whole L with room for that growth;
# 0.62 packed them into the middle of the L.
set place_density 0.58
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dl*}

# Spare cells: grid points at most this far apart over the core, 9 x 7 on
# the base's L. Release 1.1 chose the clusters with a second flop on hclk,
# and they stay pinned.
set spare_pitch 190.0
set spare_hclk_clusters {1 2 6 7 8 11}

# Clock trees
set clock_root_cell sg13g2_buf_16
set clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_max_skew 0.3
set clock_gate_cell sg13g2_slgcp_1
# Sign-off allows a clock slew of 150 ps at the registers at typical.
# Leaves aimed at 200 ps at the slow corner reach about 120 ps there.
set clock_leaf_slew 0.2
# Levels above the leaves from buf_16 down, and buf_4 leaves, which brought
# core_clk's mean arrival from 66 to 26 ps above release 1.2's at slow
# for 0.5 mW more than buf_2 leaves. The builder looks at no data path:
# with them, at 6.667 ns, core_clk came 24 ps later and its skew went from
# 173 to 358 ps. It copies no cell either, since it had copied the
# inverters behind the gates 666 times and made the mean 77 ps later.
set clock_tree_options {-tree_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 -no_timing -no_gate_clones}
# core_clk's inverters behind its gates. The builder sizes the one behind
# each gate down by load, and keeps the leaves as they are.
set core_gated_inverter sg13g2_inv_4
set core_leaf_inverter sg13g2_inv_4
# Release 1.2's mean arrival at the registers at the slow corner, as this
# stage estimates it. For hclk the stage reads 21 ps above the routed
# figure that the chip balances to. For core_clk, with the leaves held, the
# routed mean came within 4 ps of the stage's figure, so its target is
# release 1.2's mean (1.419 ns) with that 4 ps.
set clock_mean_targets {core_clk 1.423 hclk 0.753}
set clock_trim_cells {core_clk {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} hclk {sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4}}
set clock_trim_step 0.01
# hclk's tree by hand: an inverting root and branches of at most eight
# gates or leaves, and behind each gate an inverter and inverting leaves of
# at most eight registers
set fabric_root_inverter sg13g2_inv_16
set fabric_branch_inverter sg13g2_inv_8
set fabric_gated_inverter sg13g2_inv_4
set fabric_leaf_inverter sg13g2_inv_4
set fabric_gated_buffer sg13g2_buf_16
set fabric_balance_buffer sg13g2_buf_2
# The registers without a gate lie far apart (the spare flops among them),
# so their leaves are stronger, against the 150 ps of clock slew that
# sign-off allows (an inv_4 leaf gave 161 ps at typical), and are paired by
# place under the buffer that stands in for a gate
set fabric_spread_inverter sg13g2_inv_8
set fabric_balance_group 2

# Repair. In the routed ECO, hold repair spends setup slack down to this
# margin: at 0.05 it took the worst path from 0.30 to 0.07 ns. Hold is
# repaired 20 ps past its 0.1 ns margin, since sign-off's extraction read
# release 2.0's worst hold 2 ps under what the flow had left.
set setup_margin 0.25
set hold_margin 0.1
set hold_repair_margin 0.12

# Global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# Detailed route
set route_entry_slack -0.1
# Decap first, then plain fill in the gaps that are too short for it
set decap_fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
# One decap_8 in this many is held back for the ECO's buffers, and its place
# filled with the narrow plain fill, which the ECO takes out before it repairs
set eco_reserve 20
set plain_fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# Fill: a level's own local rules, which follow flow/fill_rules.toml
set fill_local_rules {}

# ECO and extraction: sign-off scales the extracted capacitance by these
# factors at the slow and the fast corner
set capacitance_scale {slow 1.12 fast 0.88}
set eco_rounds 4
