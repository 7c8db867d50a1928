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
