name,figure,value
lancetfish_pre,bench_mpps,297.9
lancetfish_pre,bench_score_latency_cycles,10
lancetfish_pre,cell_area_um2,12599.7
lancetfish_pre,core_area_um2,122333
lancetfish_pre,die_area_um2,140071
lancetfish_pre,excepted_endpoints,2879
lancetfish_pre,exceptions,21
lancetfish_pre,hold_slack_ns,0.012783
lancetfish_pre,max_delays_ns,13.338
lancetfish_pre,multicycles,3
lancetfish_pre,period_ns,1.119
lancetfish_pre,power_mw,242.851
lancetfish_pre,setup_slack_ns,0.018675
lancetfish_pre,synth_cells,53979
lancetfish_pre,timed_endpoints,46703
lancetfish_pre,wire_length_um,1.43465e+06
pre_bank,bench_mpps,297.9
pre_bank,bench_score_latency_cycles,10
pre_bank,cell_area_um2,2879.52
pre_bank,core_area_um2,11936.5
pre_bank,die_area_um2,12925.3
pre_bank,excepted_endpoints,8
pre_bank,exceptions,6
pre_bank,hold_slack_ns,0.006295
pre_bank,multicycles,3
pre_bank,period_ns,1.119
pre_bank,power_mw,27.6073
pre_bank,setup_slack_ns,0.065466
pre_bank,synth_cells,13491
pre_bank,timed_endpoints,13154
pre_bank,wire_length_um,246580
