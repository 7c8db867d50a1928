# Sign-off settings of castlegar_dfe that both speed grades' configurations share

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

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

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

# The AFE-side pin order in the integration notes, generated from the pin plan
[[rebuilt]]
committed = "doc/afe_pins.rst"
built = "build/flow/views/afe_pins.rst"

# feed points, written by flow/power_sources.py
[power.sources]
VDD = [
    ["TopMetal1", 67.88, 75],
    ["TopMetal1", 67.88, 225],
    ["TopMetal1", 67.88, 375],
    ["TopMetal1", 67.88, 525],
    ["TopMetal1", 67.88, 675],
    ["TopMetal1", 143.48, 75],
    ["TopMetal1", 143.48, 225],
    ["TopMetal1", 143.48, 375],
    ["TopMetal1", 143.48, 525],
    ["TopMetal1", 143.48, 675],
    ["TopMetal1", 219.08, 75],
    ["TopMetal1", 219.08, 225],
    ["TopMetal1", 219.08, 375],
    ["TopMetal1", 219.08, 525],
    ["TopMetal1", 219.08, 675],
    ["TopMetal1", 294.68, 75],
    ["TopMetal1", 294.68, 225],
    ["TopMetal1", 294.68, 375],
    ["TopMetal1", 294.68, 525],
    ["TopMetal1", 294.68, 675],
    ["TopMetal1", 370.28, 75],
    ["TopMetal1", 370.28, 225],
    ["TopMetal1", 370.28, 375],
    ["TopMetal1", 370.28, 525],
    ["TopMetal1", 370.28, 675],
    ["TopMetal1", 445.88, 75],
    ["TopMetal1", 445.88, 225],
    ["TopMetal1", 445.88, 375],
    ["TopMetal1", 445.88, 525],
    ["TopMetal1", 445.88, 675],
    ["TopMetal1", 521.48, 75],
    ["TopMetal1", 521.48, 225],
    ["TopMetal1", 521.48, 375],
    ["TopMetal1", 521.48, 525],
    ["TopMetal1", 521.48, 675],
    ["TopMetal1", 597.08, 75],
    ["TopMetal1", 597.08, 225],
    ["TopMetal1", 597.08, 375],
    ["TopMetal1", 597.08, 525],
    ["TopMetal1", 597.08, 675],
    ["TopMetal1", 597.08, 825],
    ["TopMetal1", 597.08, 975],
    ["TopMetal1", 597.08, 1125],
    ["TopMetal1", 597.08, 1275],
    ["TopMetal1", 672.68, 75],
    ["TopMetal1", 672.68, 225],
    ["TopMetal1", 672.68, 375],
    ["TopMetal1", 672.68, 525],
    ["TopMetal1", 672.68, 675],
    ["TopMetal1", 672.68, 825],
    ["TopMetal1", 672.68, 975],
    ["TopMetal1", 672.68, 1125],
    ["TopMetal1", 672.68, 1275],
    ["TopMetal1", 748.28, 75],
    ["TopMetal1", 748.28, 225],
    ["TopMetal1", 748.28, 375],
    ["TopMetal1", 748.28, 525],
    ["TopMetal1", 748.28, 675],
    ["TopMetal1", 748.28, 825],
    ["TopMetal1", 748.28, 975],
    ["TopMetal1", 748.28, 1125],
    ["TopMetal1", 748.28, 1275],
    ["TopMetal1", 823.88, 75],
    ["TopMetal1", 823.88, 225],
    ["TopMetal1", 823.88, 375],
    ["TopMetal1", 823.88, 525],
    ["TopMetal1", 823.88, 675],
    ["TopMetal1", 823.88, 825],
    ["TopMetal1", 823.88, 975],
    ["TopMetal1", 823.88, 1125],
    ["TopMetal1", 823.88, 1275],
    ["TopMetal1", 899.48, 75],
    ["TopMetal1", 899.48, 225],
    ["TopMetal1", 899.48, 375],
    ["TopMetal1", 899.48, 525],
    ["TopMetal1", 899.48, 675],
    ["TopMetal1", 899.48, 825],
    ["TopMetal1", 899.48, 975],
    ["TopMetal1", 899.48, 1125],
    ["TopMetal1", 899.48, 1275],
    ["TopMetal1", 975.08, 75],
    ["TopMetal1", 975.08, 225],
    ["TopMetal1", 975.08, 375],
    ["TopMetal1", 975.08, 525],
    ["TopMetal1", 975.08, 675],
    ["TopMetal1", 975.08, 825],
    ["TopMetal1", 975.08, 975],
    ["TopMetal1", 975.08, 1125],
    ["TopMetal1", 975.08, 1275],
    ["TopMetal1", 1050.68, 75],
    ["TopMetal1", 1050.68, 225],
    ["TopMetal1", 1050.68, 375],
    ["TopMetal1", 1050.68, 525],
    ["TopMetal1", 1050.68, 675],
    ["TopMetal1", 1050.68, 825],
    ["TopMetal1", 1050.68, 975],
    ["TopMetal1", 1050.68, 1125],
    ["TopMetal1", 1050.68, 1275],
    ["TopMetal1", 1126.28, 75],
    ["TopMetal1", 1126.28, 225],
    ["TopMetal1", 1126.28, 375],
    ["TopMetal1", 1126.28, 525],
    ["TopMetal1", 1126.28, 675],
    ["TopMetal1", 1126.28, 825],
    ["TopMetal1", 1126.28, 975],
    ["TopMetal1", 1126.28, 1125],
    ["TopMetal1", 1126.28, 1275],
    ["TopMetal1", 1201.88, 75],
    ["TopMetal1", 1201.88, 225],
    ["TopMetal1", 1201.88, 375],
    ["TopMetal1", 1201.88, 525],
    ["TopMetal1", 1201.88, 675],
    ["TopMetal1", 1201.88, 825],
    ["TopMetal1", 1201.88, 975],
    ["TopMetal1", 1201.88, 1125],
    ["TopMetal1", 1201.88, 1275],
    ["TopMetal1", 1277.48, 75],
    ["TopMetal1", 1277.48, 225],
    ["TopMetal1", 1277.48, 375],
    ["TopMetal1", 1277.48, 525],
    ["TopMetal1", 1277.48, 675],
    ["TopMetal1", 1277.48, 825],
    ["TopMetal1", 1277.48, 975],
    ["TopMetal1", 1277.48, 1125],
    ["TopMetal1", 1277.48, 1275],
    ["TopMetal1", 1353.08, 75],
    ["TopMetal1", 1353.08, 225],
    ["TopMetal1", 1353.08, 375],
    ["TopMetal1", 1353.08, 525],
    ["TopMetal1", 1353.08, 675],
    ["TopMetal1", 1353.08, 825],
    ["TopMetal1", 1353.08, 975],
    ["TopMetal1", 1353.08, 1125],
    ["TopMetal1", 1353.08, 1275],
    ["TopMetal1", 1428.68, 75],
    ["TopMetal1", 1428.68, 225],
    ["TopMetal1", 1428.68, 375],
    ["TopMetal1", 1428.68, 525],
    ["TopMetal1", 1428.68, 675],
    ["TopMetal1", 1428.68, 825],
    ["TopMetal1", 1428.68, 975],
    ["TopMetal1", 1428.68, 1125],
    ["TopMetal1", 1428.68, 1275],
    ["TopMetal1", 1504.28, 75],
    ["TopMetal1", 1504.28, 225],
    ["TopMetal1", 1504.28, 375],
    ["TopMetal1", 1504.28, 525],
    ["TopMetal1", 1504.28, 675],
    ["TopMetal1", 1504.28, 825],
    ["TopMetal1", 1504.28, 975],
    ["TopMetal1", 1504.28, 1125],
    ["TopMetal1", 1504.28, 1275],
    ["TopMetal1", 1579.88, 75],
    ["TopMetal1", 1579.88, 225],
    ["TopMetal1", 1579.88, 375],
    ["TopMetal1", 1579.88, 525],
    ["TopMetal1", 1579.88, 675],
    ["TopMetal1", 1579.88, 825],
    ["TopMetal1", 1579.88, 975],
    ["TopMetal1", 1579.88, 1125],
    ["TopMetal1", 1579.88, 1275],
]
VSS = [
    ["TopMetal1", 30.08, 85],
    ["TopMetal1", 30.08, 235],
    ["TopMetal1", 30.08, 385],
    ["TopMetal1", 30.08, 535],
    ["TopMetal1", 30.08, 685],
    ["TopMetal1", 105.68, 85],
    ["TopMetal1", 105.68, 235],
    ["TopMetal1", 105.68, 385],
    ["TopMetal1", 105.68, 535],
    ["TopMetal1", 105.68, 685],
    ["TopMetal1", 181.28, 85],
    ["TopMetal1", 181.28, 235],
    ["TopMetal1", 181.28, 385],
    ["TopMetal1", 181.28, 535],
    ["TopMetal1", 181.28, 685],
    ["TopMetal1", 256.88, 85],
    ["TopMetal1", 256.88, 235],
    ["TopMetal1", 256.88, 385],
    ["TopMetal1", 256.88, 535],
    ["TopMetal1", 256.88, 685],
    ["TopMetal1", 332.48, 85],
    ["TopMetal1", 332.48, 235],
    ["TopMetal1", 332.48, 385],
    ["TopMetal1", 332.48, 535],
    ["TopMetal1", 332.48, 685],
    ["TopMetal1", 408.08, 85],
    ["TopMetal1", 408.08, 235],
    ["TopMetal1", 408.08, 385],
    ["TopMetal1", 408.08, 535],
    ["TopMetal1", 408.08, 685],
    ["TopMetal1", 483.68, 85],
    ["TopMetal1", 483.68, 235],
    ["TopMetal1", 483.68, 385],
    ["TopMetal1", 483.68, 535],
    ["TopMetal1", 483.68, 685],
    ["TopMetal1", 559.28, 85],
    ["TopMetal1", 559.28, 235],
    ["TopMetal1", 559.28, 385],
    ["TopMetal1", 559.28, 535],
    ["TopMetal1", 559.28, 685],
    ["TopMetal1", 559.28, 835],
    ["TopMetal1", 559.28, 985],
    ["TopMetal1", 559.28, 1135],
    ["TopMetal1", 559.28, 1285],
    ["TopMetal1", 634.88, 85],
    ["TopMetal1", 634.88, 235],
    ["TopMetal1", 634.88, 385],
    ["TopMetal1", 634.88, 535],
    ["TopMetal1", 634.88, 685],
    ["TopMetal1", 634.88, 835],
    ["TopMetal1", 634.88, 985],
    ["TopMetal1", 634.88, 1135],
    ["TopMetal1", 634.88, 1285],
    ["TopMetal1", 710.48, 85],
    ["TopMetal1", 710.48, 235],
    ["TopMetal1", 710.48, 385],
    ["TopMetal1", 710.48, 535],
    ["TopMetal1", 710.48, 685],
    ["TopMetal1", 710.48, 835],
    ["TopMetal1", 710.48, 985],
    ["TopMetal1", 710.48, 1135],
    ["TopMetal1", 710.48, 1285],
    ["TopMetal1", 786.08, 85],
    ["TopMetal1", 786.08, 235],
    ["TopMetal1", 786.08, 385],
    ["TopMetal1", 786.08, 535],
    ["TopMetal1", 786.08, 685],
    ["TopMetal1", 786.08, 835],
    ["TopMetal1", 786.08, 985],
    ["TopMetal1", 786.08, 1135],
    ["TopMetal1", 786.08, 1285],
    ["TopMetal1", 861.68, 85],
    ["TopMetal1", 861.68, 235],
    ["TopMetal1", 861.68, 385],
    ["TopMetal1", 861.68, 535],
    ["TopMetal1", 861.68, 685],
    ["TopMetal1", 861.68, 835],
    ["TopMetal1", 861.68, 985],
    ["TopMetal1", 861.68, 1135],
    ["TopMetal1", 861.68, 1285],
    ["TopMetal1", 937.28, 85],
    ["TopMetal1", 937.28, 235],
    ["TopMetal1", 937.28, 385],
    ["TopMetal1", 937.28, 535],
    ["TopMetal1", 937.28, 685],
    ["TopMetal1", 937.28, 835],
    ["TopMetal1", 937.28, 985],
    ["TopMetal1", 937.28, 1135],
    ["TopMetal1", 937.28, 1285],
    ["TopMetal1", 1012.88, 85],
    ["TopMetal1", 1012.88, 235],
    ["TopMetal1", 1012.88, 385],
    ["TopMetal1", 1012.88, 535],
    ["TopMetal1", 1012.88, 685],
    ["TopMetal1", 1012.88, 835],
    ["TopMetal1", 1012.88, 985],
    ["TopMetal1", 1012.88, 1135],
    ["TopMetal1", 1012.88, 1285],
    ["TopMetal1", 1088.48, 85],
    ["TopMetal1", 1088.48, 235],
    ["TopMetal1", 1088.48, 385],
    ["TopMetal1", 1088.48, 535],
    ["TopMetal1", 1088.48, 685],
    ["TopMetal1", 1088.48, 835],
    ["TopMetal1", 1088.48, 985],
    ["TopMetal1", 1088.48, 1135],
    ["TopMetal1", 1088.48, 1285],
    ["TopMetal1", 1164.08, 85],
    ["TopMetal1", 1164.08, 235],
    ["TopMetal1", 1164.08, 385],
    ["TopMetal1", 1164.08, 535],
    ["TopMetal1", 1164.08, 685],
    ["TopMetal1", 1164.08, 835],
    ["TopMetal1", 1164.08, 985],
    ["TopMetal1", 1164.08, 1135],
    ["TopMetal1", 1164.08, 1285],
    ["TopMetal1", 1239.68, 85],
    ["TopMetal1", 1239.68, 235],
    ["TopMetal1", 1239.68, 385],
    ["TopMetal1", 1239.68, 535],
    ["TopMetal1", 1239.68, 685],
    ["TopMetal1", 1239.68, 835],
    ["TopMetal1", 1239.68, 985],
    ["TopMetal1", 1239.68, 1135],
    ["TopMetal1", 1239.68, 1285],
    ["TopMetal1", 1315.28, 85],
    ["TopMetal1", 1315.28, 235],
    ["TopMetal1", 1315.28, 385],
    ["TopMetal1", 1315.28, 535],
    ["TopMetal1", 1315.28, 685],
    ["TopMetal1", 1315.28, 835],
    ["TopMetal1", 1315.28, 985],
    ["TopMetal1", 1315.28, 1135],
    ["TopMetal1", 1315.28, 1285],
    ["TopMetal1", 1390.88, 85],
    ["TopMetal1", 1390.88, 235],
    ["TopMetal1", 1390.88, 385],
    ["TopMetal1", 1390.88, 535],
    ["TopMetal1", 1390.88, 685],
    ["TopMetal1", 1390.88, 835],
    ["TopMetal1", 1390.88, 985],
    ["TopMetal1", 1390.88, 1135],
    ["TopMetal1", 1390.88, 1285],
    ["TopMetal1", 1466.48, 85],
    ["TopMetal1", 1466.48, 235],
    ["TopMetal1", 1466.48, 385],
    ["TopMetal1", 1466.48, 535],
    ["TopMetal1", 1466.48, 685],
    ["TopMetal1", 1466.48, 835],
    ["TopMetal1", 1466.48, 985],
    ["TopMetal1", 1466.48, 1135],
    ["TopMetal1", 1466.48, 1285],
    ["TopMetal1", 1542.08, 85],
    ["TopMetal1", 1542.08, 235],
    ["TopMetal1", 1542.08, 385],
    ["TopMetal1", 1542.08, 535],
    ["TopMetal1", 1542.08, 685],
    ["TopMetal1", 1542.08, 835],
    ["TopMetal1", 1542.08, 985],
    ["TopMetal1", 1542.08, 1135],
    ["TopMetal1", 1542.08, 1285],
]
# end of feed points
