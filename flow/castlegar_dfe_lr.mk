# Level castlegar_dfe_lr: the long-reach derivative, with 1024-word echo windows

TOP := castlegar_dfe_lr
DEFINES := CASTLEGAR_LONG_REACH
DESIGN := designs/castlegar_dfe_lr.json
SRAM_MASTER := RM_IHPSG13_1P_1024x16_c2_bm_bist
FILL_LOCAL_RULES := flow/fill_rules_lr.toml
LEVEL_SETTINGS := flow/settings_lr.tcl
SIGNOFF_CONFIG := signoff/castlegar_dfe_lr.toml
SIGNOFF_150 := signoff/castlegar_dfe_lr_150.toml
LIMITS := signoff/castlegar_dfe_lr.limits.toml
FEED_POINTS := signoff/castlegar_dfe_lr.level.toml

# The insertion delay is the derivative's own: its mean arrivals are
# reported at every corner, with no drop-in target
CLOCK_MEANS := --measure core_clk --measure hclk

# The floorplan check must refuse a die one row taller
OUTLINE_BAD := taller

# The AFE sees the base's pin order, at the same offsets from the notch's
# inner corner
PIN_TABLE := doc/afe_pins_lr.rst
PIN_ORDER := doc/afe_pins.rst
LAYOUT_PICTURE ?= doc/castlegar_dfe_lr_layout.png
