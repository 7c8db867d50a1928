# Sample, timing-error and video ports on core_clk

set core_outside [at_mean_arrival core_clk]

# Samples from the resampler
set_input_delay {*}$core_outside -max $sample_budget [get_ports {in_sample[*] in_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {in_sample[*] in_valid}]

# Timing error to the line-lock loop
set_output_delay {*}$core_outside -max $timing_error_budget [get_ports {te_data[*] te_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {te_data[*] te_valid}]

# Video to the decoder
set_output_delay {*}$core_outside -max $video_budget [get_ports {vid_data[*] vid_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {vid_data[*] vid_valid}]
