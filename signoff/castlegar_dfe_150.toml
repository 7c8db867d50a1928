# The 150 MHz speed grade of castlegar_dfe: the same design and layout, with
# the workload's power and IR drop at a 6.667 ns core period
include = ["signoff/castlegar_dfe.limits.toml", "signoff/castlegar_dfe.shared.toml", "signoff/castlegar_dfe.level.toml"]
name = "castlegar_dfe_150"
design = "design.json"

[vars]
layout = "build/castlegar_dfe/layout/final"
netlist = "build/castlegar_dfe/synth/castlegar_dfe"

[files]
synth = "$netlist.v"
def = "$layout.def"
gds = "$layout.gds"

# Power from the testbench's sustained run at the 150 MHz grade's period
[power]
mode = "func150"
workload = "test=workload +period_ns=6.667"

[[goal]]
figure = "power_mw"
max = 35.0
