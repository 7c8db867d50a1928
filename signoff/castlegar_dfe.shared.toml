# Sign-off settings that both levels, castlegar_dfe and castlegar_dfe_lr, share
# in both speed grades' configurations

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# The 150 MHz speed grade of the same layout
[[mode]]
name = "func150"
sdc = ["constraints/func150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode, where the chains carry nothing: about a
# quarter of each clock's period, as the tester has in shift
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func", "func150"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "func150"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The testbench again on an extra case: lock_switch with a blind echo step
# of 16, so that bit 3 of the step reaches the outputs
[[extra_bench]]
top = "castlegar_dfe_tb"
files = ["tb/ahb_lite_monitor.sv", "tb/castlegar_dfe_tb.sv"]
plusargs = ["+test=lock_switch +cases=tests/cases/extra"]

# The kit's density rules, over the L that the GDS carries on prBoundary
[decks]
density = true

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the nine chains stitched by location after the first placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: the slave answers IDLE and BUSY alike and serves NONSEQ and SEQ alike, so only htrans[1] tells a transfer"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func", "func150"]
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
