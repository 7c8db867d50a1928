# Level castlegar_dfe: the base macro

TOP := castlegar_dfe
DEFINES :=
DESIGN := design.json
SRAM_MASTER := RM_IHPSG13_1P_512x16_c2_bm_bist
FILL_LOCAL_RULES :=
LEVEL_SETTINGS :=
SIGNOFF_CONFIG := signoff/castlegar_dfe.toml
SIGNOFF_150 := signoff/castlegar_dfe_150.toml
LIMITS := signoff/castlegar_dfe.limits.toml
FEED_POINTS := signoff/castlegar_dfe.level.toml

# Mean clock arrival at the registers that the chip balances to: release
# 1.2's, within 50 ps on core_clk and 100 ps on hclk at every corner
CLOCK_MEANS := --mean core_clk:slow:1.4189 --mean core_clk:typ:0.8802 --mean core_clk:fast:0.5769 \
    --mean hclk:slow:0.7321 --mean hclk:typ:0.4601 --mean hclk:fast:0.3097 \
    --tolerance core_clk:0.05 --tolerance hclk:0.1

# The floorplan check must refuse a die one site wider
OUTLINE_BAD := wider

# Pin order on the notch's edges, and the layout's picture, for the documents
PIN_TABLE := doc/afe_pins.rst
PIN_ORDER :=
LAYOUT_PICTURE ?= doc/castlegar_dfe_layout.png
