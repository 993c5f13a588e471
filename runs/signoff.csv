name,figure,value
mataura_fhp,bench_latency_ns,18.213
mataura_fhp,bench_line_rate_pct,100
mataura_fhp,cell_area_um2,10579.7
mataura_fhp,core_area_um2,42845.2
mataura_fhp,die_area_um2,43814.4
mataura_fhp,excepted_endpoints,38570
mataura_fhp,exceptions,23
mataura_fhp,hold_slack_ns,0.015355
mataura_fhp,max_delays_ns,0.8
mataura_fhp,period_ns,1
mataura_fhp,power_mw,79.5749
mataura_fhp,setup_slack_ns,0.101273
mataura_fhp,synth_cells,57542
mataura_fhp,timed_endpoints,84987
mataura_fhp,wire_length_um,564275
mataura_fhp_1200,bench_latency_ns,15.619
mataura_fhp_1200,bench_line_rate_pct,100
mataura_fhp_1200,cell_area_um2,9823.1
mataura_fhp_1200,cell_power_mw,19.8279
mataura_fhp_1200,core_area_um2,42845.2
mataura_fhp_1200,die_area_um2,43814.4
mataura_fhp_1200,excepted_endpoints,39516
mataura_fhp_1200,exceptions,23
mataura_fhp_1200,hold_slack_ns,0.011109
mataura_fhp_1200,max_delays_ns,1.5
mataura_fhp_1200,period_ns,0.833
mataura_fhp_1200,power_mw,86.2736
mataura_fhp_1200,setup_slack_ns,0.041674
mataura_fhp_1200,synth_cells,50623
mataura_fhp_1200,timed_endpoints,86390
mataura_fhp_1200,wire_length_um,555631
mataura_fhp_1200_eco2,bench_latency_ns,14.003
mataura_fhp_1200_eco2,bench_line_rate_pct,100
mataura_fhp_1200_eco2,cell_area_um2,9677.9
mataura_fhp_1200_eco2,cell_power_mw,18.9327
mataura_fhp_1200_eco2,core_area_um2,42845.2
mataura_fhp_1200_eco2,die_area_um2,43814.4
mataura_fhp_1200_eco2,excepted_endpoints,39230
mataura_fhp_1200_eco2,exceptions,23
mataura_fhp_1200_eco2,hold_slack_ns,0.009256
mataura_fhp_1200_eco2,max_delays_ns,1.5
mataura_fhp_1200_eco2,period_ns,0.833
mataura_fhp_1200_eco2,power_mw,85.3888
mataura_fhp_1200_eco2,setup_slack_ns,0.042056
mataura_fhp_1200_eco2,synth_cells,50594
mataura_fhp_1200_eco2,timed_endpoints,85863
mataura_fhp_1200_eco2,wire_length_um,547533
mataura_fhp_256x256,bench_latency_ns,18.213
mataura_fhp_256x256,bench_line_rate_pct,100
mataura_fhp_256x256,cell_area_um2,9709.74
mataura_fhp_256x256,core_area_um2,42845.2
mataura_fhp_256x256,die_area_um2,43814.4
mataura_fhp_256x256,excepted_endpoints,39516
mataura_fhp_256x256,exceptions,23
mataura_fhp_256x256,hold_slack_ns,0.011632
mataura_fhp_256x256,max_delays_ns,0.8
mataura_fhp_256x256,period_ns,1
mataura_fhp_256x256,power_mw,61.6109
mataura_fhp_256x256,setup_slack_ns,0.106418
mataura_fhp_256x256,synth_cells,50401
mataura_fhp_256x256,timed_endpoints,86310
mataura_fhp_256x256,wire_length_um,551566
mataura_fhp_eco1,bench_latency_ns,16.213
mataura_fhp_eco1,bench_line_rate_pct,100
mataura_fhp_eco1,cell_area_um2,10697.9
mataura_fhp_eco1,core_area_um2,42845.2
mataura_fhp_eco1,die_area_um2,43814.4
mataura_fhp_eco1,excepted_endpoints,38972
mataura_fhp_eco1,exceptions,23
mataura_fhp_eco1,hold_slack_ns,0.012443
mataura_fhp_eco1,max_delays_ns,0.8
mataura_fhp_eco1,period_ns,1
mataura_fhp_eco1,power_mw,79.3781
mataura_fhp_eco1,setup_slack_ns,0.104112
mataura_fhp_eco1,synth_cells,57011
mataura_fhp_eco1,timed_endpoints,85940
mataura_fhp_eco1,wire_length_um,580140
