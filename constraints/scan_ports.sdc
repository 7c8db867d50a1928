# Scan chains: 0 to 7 on core_clk, 8 on hclk

set core_scan_inputs {}
foreach chain {0 1 2 3 4 5 6 7} { lappend core_scan_inputs "scan_in\[$chain\]" }
set core_scan_outputs [string map {scan_in scan_out} $core_scan_inputs]
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

set_input_delay {*}$core_outside -max $scan_core_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $scan_core_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_outputs]

set_input_delay {*}$fabric_outside -max $scan_fabric_budget [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max $scan_fabric_budget [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[8]}]
