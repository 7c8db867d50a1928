include = "signoff/castlegar_dfe.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/layout/final"

[files]
synth = "build/flow/synth/castlegar_dfe.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode, where the chains carry nothing: about a
# quarter of each clock's period, as the tester has in shift
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the nine chains stitched by location after the first placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "asserted at once, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode takes each reset straight from its port, past the synchronizers, so the tester controls it"

# Handshakes between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = [
    "u_config_transfer.config_request*",
    "u_config_transfer.config_acknowledge*",
    "u_config_transfer.core_ready*",
    "u_config_transfer.config_needed*",
    "u_config_transfer.u_ready_sync.u_second",
    "u_coefficient_access.fabric_request*",
    "u_coefficient_access.core_acknowledge*",
    "u_status_transfer.status_request*",
    "u_status_transfer.status_acknowledge*",
]
reason = "request, acknowledge and ready levels of the configuration, coefficient and status handshakes, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = [
    "u_ahb_registers.fabric_config*",
    "u_coefficient_access.held_*",
    "u_status_transfer.held_status*",
]
reason = "held data: it stands still from the request until the acknowledge, and the other side loads it only on its synchronized request"
