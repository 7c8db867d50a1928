include = ["signoff/castlegar_dfe.limits.toml", "signoff/castlegar_dfe.shared.toml", "signoff/castlegar_dfe.level.toml"]
design = "design.json"

[vars]
layout = "build/castlegar_dfe/layout/final"
netlist = "build/castlegar_dfe/synth/castlegar_dfe"

[files]
synth = "$netlist.v"
def = "$layout.def"
gds = "$layout.gds"

# Power from the testbench's sustained run
[power]
workload = "test=workload"

# Power at 120 MHz is held where release 2.0 brought it, in the same outline
# and with the same pins and insertion delay (release 1.2: 34.65 mW)
[[goal]]
figure = "power_mw"
max = 28.0

