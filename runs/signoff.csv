name,figure,value
castlegar_dfe,bench_cycles,49392
castlegar_dfe,bench_output_msps,30.001
castlegar_dfe,bench_te_latency_cycles,9
castlegar_dfe,bench_vid_latency_cycles,5
castlegar_dfe,cell_area_um2,841225
castlegar_dfe,core_area_um2,2.38591e+06
castlegar_dfe,die_area_um2,2.45314e+06
castlegar_dfe,excepted_endpoints,13762
castlegar_dfe,exceptions,11
castlegar_dfe,hold_slack_ns,0.115766
castlegar_dfe,max_delays_ns,8
castlegar_dfe,period_ns,8.333
castlegar_dfe,power_mw,33.8783
castlegar_dfe,setup_slack_ns,0.485
castlegar_dfe,synth_cells,45890
castlegar_dfe,timed_endpoints,35629
castlegar_dfe,wire_length_um,2.54075e+06
