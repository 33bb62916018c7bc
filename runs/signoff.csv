name,figure,value
lancetfish_pre,bench_mpps,297.9
lancetfish_pre,bench_score_latency_cycles,10
lancetfish_pre,cell_area_um2,12769.8
lancetfish_pre,core_area_um2,169734
lancetfish_pre,die_area_um2,194545
lancetfish_pre,excepted_endpoints,2879
lancetfish_pre,exceptions,21
lancetfish_pre,hold_slack_ns,0.00807
lancetfish_pre,max_delays_ns,13.338
lancetfish_pre,multicycles,3
lancetfish_pre,period_ns,1.119
lancetfish_pre,power_mw,371.972
lancetfish_pre,setup_slack_ns,0.003002
lancetfish_pre,synth_cells,54881
lancetfish_pre,timed_endpoints,46887
lancetfish_pre,wire_length_um,1.51624e+06
lancetfish_pre_eco,bench_mpps,297.9
lancetfish_pre_eco,bench_score_latency_cycles,10
lancetfish_pre_eco,cell_area_um2,12738
lancetfish_pre_eco,core_area_um2,169734
lancetfish_pre_eco,die_area_um2,194545
lancetfish_pre_eco,excepted_endpoints,2879
lancetfish_pre_eco,exceptions,21
lancetfish_pre_eco,hold_slack_ns,0.014019
lancetfish_pre_eco,max_delays_ns,13.338
lancetfish_pre_eco,multicycles,3
lancetfish_pre_eco,period_ns,1.119
lancetfish_pre_eco,power_mw,372.107
lancetfish_pre_eco,setup_slack_ns,0.005686
lancetfish_pre_eco,synth_cells,54592
lancetfish_pre_eco,timed_endpoints,46919
lancetfish_pre_eco,wire_length_um,1.46061e+06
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
