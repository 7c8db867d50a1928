# The 150 MHz speed grade of castlegar_dfe_lr: the same design and layout,
# with the long-reach workload's power and IR drop at a 6.667 ns core period
include = ["signoff/castlegar_dfe_lr.limits.toml", "signoff/castlegar_dfe.shared.toml", "signoff/castlegar_dfe_lr.level.toml"]
name = "castlegar_dfe_lr_150"
design = "designs/castlegar_dfe_lr.json"

[vars]
layout = "build/castlegar_dfe_lr/layout/final"
netlist = "build/castlegar_dfe_lr/synth/castlegar_dfe_lr"

[files]
synth = "$netlist.v"
def = "$layout.def"
gds = "$layout.gds"

# Power from the long-reach workload at the 150 MHz grade's period
[power]
mode = "func150"
workload = "test=workload +period_ns=6.667"

# The base's 35.0 mW at 150 MHz plus the larger SRAMs' share (about 1.1 mW)
[[goal]]
figure = "power_mw"
max = 36.0
