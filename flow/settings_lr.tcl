# Layout settings of castlegar_dfe_lr, read after flow/settings.tcl

# Kit: the 1024-word SRAM, 336.46 um tall against the base's 191.34 um
set sram_master RM_IHPSG13_1P_1024x16_c2_bm_bist
set sram_lef $sram_views/lef/$sram_master.lef
set slow_libs [list [lindex $slow_libs 0] $sram_views/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list [lindex $fast_libs 0] $sram_views/lib/${sram_master}_fast_1p32V_m55C.lib]

# Floorplan. The AFE in the notch is the base's, so the notch keeps its
# size and the die its width. The height is the fewest whole rows whose L
# core holds the synthesized cells, their scan twins and the four SRAMs at
# 54% starting utilization: 396 rows, a bounding box of 2,383,991 um2.
set notch_fixed 1
set die_height 1496.88

# Spare cells: the same pitch gives 9 x 8 grid points on the taller core.
# The clusters with a second flop on hclk are those where bus registers were
# a quarter of the registers within 60 um at the first placement, all
# between the SRAM pairs.
set spare_hclk_clusters {9 10 17 18 19 26}

# Clock trees: the insertion delay is the derivative's own, so the trees
# are not trimmed to the base's mean arrival
set clock_mean_targets {}

# Fill: the window at the notch needs more of Metal2 to Metal4 than the base
# has there (flow/fill_rules_lr.toml)
set fill_local_rules [list [file join [file dirname [info script]] fill_rules_lr.toml]]
