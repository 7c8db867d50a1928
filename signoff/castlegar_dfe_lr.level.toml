# Sign-off settings of the level castlegar_dfe_lr that its two configurations share

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# The AFE-side pin order of the derivative, generated from its pin plan
[[rebuilt]]
committed = "doc/afe_pins_lr.rst"
built = "build/castlegar_dfe_lr/views/afe_pins.rst"
