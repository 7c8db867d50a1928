include = ["signoff/castlegar_dfe_lr.limits.toml", "signoff/castlegar_dfe.shared.toml", "signoff/castlegar_dfe_lr.level.toml"]
design = "designs/castlegar_dfe_lr.json"

[vars]
layout = "build/castlegar_dfe_lr/layout/final"
netlist = "build/castlegar_dfe_lr/synth/castlegar_dfe_lr"

[files]
synth = "$netlist.v"
def = "$layout.def"
gds = "$layout.gds"

# Power from the testbench's long-reach workload, whose echoes lie beyond 512
# samples
[power]
workload = "test=workload"

# The base's 28.0 mW at 120 MHz plus what the four 1024x16 SRAMs draw beyond
# the 512x16 ones by the kit's typical Liberty (about 0.9 mW)
[[goal]]
figure = "power_mw"
max = 29.0
