name,figure,value
castlegar_dfe,bench_cycles,49392
castlegar_dfe,bench_output_msps,30.001
castlegar_dfe,bench_te_latency_cycles,9
castlegar_dfe,bench_vid_latency_cycles,5
castlegar_dfe,cell_area_um2,834742
castlegar_dfe,core_area_um2,2.07445e+06
castlegar_dfe,die_area_um2,2.13716e+06
castlegar_dfe,excepted_endpoints,13938
castlegar_dfe,exceptions,13
castlegar_dfe,hold_slack_ns,0.125603
castlegar_dfe,max_delays_ns,8
castlegar_dfe,multicycles,3
castlegar_dfe,period_ns,8.333
castlegar_dfe,power_mw,26.8559
castlegar_dfe,setup_slack_ns,0.477371
castlegar_dfe,synth_cells,44904
castlegar_dfe,timed_endpoints,53983
castlegar_dfe,wire_length_um,2.69753e+06
