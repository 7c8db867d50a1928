name,figure,value
castlegar_dfe,bench_cycles,49392
castlegar_dfe,bench_output_msps,30.001
castlegar_dfe,bench_te_latency_cycles,9
castlegar_dfe,bench_vid_latency_cycles,5
castlegar_dfe,cell_area_um2,846307
castlegar_dfe,core_area_um2,2.07445e+06
castlegar_dfe,die_area_um2,2.13716e+06
castlegar_dfe,excepted_endpoints,13538
castlegar_dfe,exceptions,11
castlegar_dfe,hold_slack_ns,0.112277
castlegar_dfe,max_delays_ns,8
castlegar_dfe,period_ns,8.333
castlegar_dfe,power_mw,34.6543
castlegar_dfe,setup_slack_ns,0.466001
castlegar_dfe,synth_cells,45745
castlegar_dfe,timed_endpoints,35625
castlegar_dfe,wire_length_um,2.6331e+06
castlegar_dfe_rev01,bench_cycles,49392
castlegar_dfe_rev01,bench_output_msps,30.001
castlegar_dfe_rev01,bench_te_latency_cycles,9
castlegar_dfe_rev01,bench_vid_latency_cycles,5
castlegar_dfe_rev01,cell_area_um2,846307
castlegar_dfe_rev01,core_area_um2,2.07445e+06
castlegar_dfe_rev01,die_area_um2,2.13716e+06
castlegar_dfe_rev01,excepted_endpoints,13548
castlegar_dfe_rev01,exceptions,11
castlegar_dfe_rev01,hold_slack_ns,0.112278
castlegar_dfe_rev01,max_delays_ns,8
castlegar_dfe_rev01,period_ns,8.333
castlegar_dfe_rev01,power_mw,34.656
castlegar_dfe_rev01,setup_slack_ns,0.466001
castlegar_dfe_rev01,synth_cells,46068
castlegar_dfe_rev01,timed_endpoints,35639
castlegar_dfe_rev01,wire_length_um,2.63606e+06
