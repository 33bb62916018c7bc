name,figure,value
lancetfish_pre,bench_mpps,297.9
lancetfish_pre,bench_score_latency_cycles,10
lancetfish_pre,cell_area_um2,12550.9
lancetfish_pre,core_area_um2,169734
lancetfish_pre,die_area_um2,194545
lancetfish_pre,excepted_endpoints,2911
lancetfish_pre,exceptions,22
lancetfish_pre,hold_slack_ns,0.014251
lancetfish_pre,max_delays_ns,15.338
lancetfish_pre,multicycles,3
lancetfish_pre,period_ns,1.119
lancetfish_pre,power_mw,370.853
lancetfish_pre,setup_slack_ns,0.067654
lancetfish_pre,synth_cells,54448
lancetfish_pre,timed_endpoints,46877
lancetfish_pre,wire_length_um,1.38286e+06
lancetfish_pre_eco,bench_mpps,297.9
lancetfish_pre_eco,bench_score_latency_cycles,10
lancetfish_pre_eco,cell_area_um2,12550.9
lancetfish_pre_eco,core_area_um2,169734
lancetfish_pre_eco,die_area_um2,194545
lancetfish_pre_eco,excepted_endpoints,2911
lancetfish_pre_eco,exceptions,22
lancetfish_pre_eco,hold_slack_ns,0.014261
lancetfish_pre_eco,max_delays_ns,15.338
lancetfish_pre_eco,multicycles,3
lancetfish_pre_eco,period_ns,1.119
lancetfish_pre_eco,power_mw,370.871
lancetfish_pre_eco,setup_slack_ns,0.059607
lancetfish_pre_eco,synth_cells,54536
lancetfish_pre_eco,timed_endpoints,46909
lancetfish_pre_eco,wire_length_um,1.38773e+06
pre_bank,bench_mpps,297.9
pre_bank,bench_score_latency_cycles,10
pre_bank,cell_area_um2,3330.79
pre_bank,core_area_um2,18049.3
pre_bank,die_area_um2,19261.2
pre_bank,excepted_endpoints,8
pre_bank,exceptions,6
pre_bank,hold_slack_ns,0.006513
pre_bank,multicycles,3
pre_bank,period_ns,1.119
pre_bank,power_mw,43.7494
pre_bank,setup_slack_ns,0.038336
pre_bank,synth_cells,15368
pre_bank,timed_endpoints,16432
pre_bank,wire_length_um,324880
