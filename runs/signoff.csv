name,figure,value
castlegar_dfe,bench_cycles,49392
castlegar_dfe,bench_output_msps,30.001
castlegar_dfe,bench_te_latency_cycles,9
castlegar_dfe,bench_vid_latency_cycles,5
castlegar_dfe,cell_area_um2,839761
castlegar_dfe,core_area_um2,2.07445e+06
castlegar_dfe,die_area_um2,2.13716e+06
castlegar_dfe,excepted_endpoints,13944
castlegar_dfe,exceptions,13
castlegar_dfe,hold_slack_ns,0.119521
castlegar_dfe,max_delays_ns,8
castlegar_dfe,multicycles,3
castlegar_dfe,period_ns,8.333
castlegar_dfe,power_mw,26.9294
castlegar_dfe,setup_slack_ns,0.512416
castlegar_dfe,synth_cells,44399
castlegar_dfe,timed_endpoints,54007
castlegar_dfe,wire_length_um,2.76467e+06
castlegar_dfe_lr,bench_cycles,49399
castlegar_dfe_lr,bench_output_msps,30.001
castlegar_dfe_lr,bench_te_latency_cycles,9
castlegar_dfe_lr,bench_vid_latency_cycles,5
castlegar_dfe_lr,cell_area_um2,849332
castlegar_dfe_lr,core_area_um2,2.31815e+06
castlegar_dfe_lr,die_area_um2,2.38399e+06
castlegar_dfe_lr,excepted_endpoints,14000
castlegar_dfe_lr,exceptions,13
castlegar_dfe_lr,hold_slack_ns,0.12783
castlegar_dfe_lr,max_delays_ns,8
castlegar_dfe_lr,multicycles,3
castlegar_dfe_lr,period_ns,8.333
castlegar_dfe_lr,power_mw,26.1667
castlegar_dfe_lr,setup_slack_ns,0.550763
castlegar_dfe_lr,synth_cells,45464
castlegar_dfe_lr,timed_endpoints,54232
castlegar_dfe_lr,wire_length_um,2.84839e+06
