name,figure,value
csi_engine,bench_candidate_cycles,512
csi_engine,cell_area_um2,12196.2
csi_engine,core_area_um2,44430.5
csi_engine,die_area_um2,46278.1
csi_engine,excepted_endpoints,538
csi_engine,exceptions,9
csi_engine,hold_slack_ns,0.012022
csi_engine,max_delays_ns,0.833
csi_engine,period_ns,0.833
csi_engine,power_mw,146.891
csi_engine,setup_slack_ns,0.01731
csi_engine,synth_cells,74472
csi_engine,timed_endpoints,93427
csi_engine,wire_length_um,570799
csi_engine_eco1,bench_candidate_cycles,512
csi_engine_eco1,cell_area_um2,12260
csi_engine_eco1,core_area_um2,44430.5
csi_engine_eco1,die_area_um2,46278.1
csi_engine_eco1,excepted_endpoints,588
csi_engine_eco1,exceptions,9
csi_engine_eco1,hold_slack_ns,0.012022
csi_engine_eco1,max_delays_ns,0.833
csi_engine_eco1,period_ns,0.833
csi_engine_eco1,power_mw,147.033
csi_engine_eco1,setup_slack_ns,0.020137
csi_engine_eco1,synth_cells,74850
csi_engine_eco1,timed_endpoints,93809
csi_engine_eco1,wire_length_um,579855
csi_engine_x4,bench_candidate_cycles,512
csi_engine_x4,cell_area_um2,13687.6
csi_engine_x4,core_area_um2,47731
csi_engine_x4,die_area_um2,49645.7
csi_engine_x4,excepted_endpoints,582
csi_engine_x4,exceptions,9
csi_engine_x4,hold_slack_ns,0.012251
csi_engine_x4,max_delays_ns,0.833
csi_engine_x4,period_ns,0.833
csi_engine_x4,power_mw,157.802
csi_engine_x4,setup_slack_ns,0.006438
csi_engine_x4,synth_cells,85112
csi_engine_x4,timed_endpoints,101580
csi_engine_x4,wire_length_um,651657
csi_engine_x4_1300,bench_candidate_cycles,512
csi_engine_x4_1300,cell_area_um2,13765.4
csi_engine_x4_1300,core_area_um2,47731
csi_engine_x4_1300,die_area_um2,49645.7
csi_engine_x4_1300,excepted_endpoints,574
csi_engine_x4_1300,exceptions,9
csi_engine_x4_1300,hold_slack_ns,0.011932
csi_engine_x4_1300,max_delays_ns,0.769
csi_engine_x4_1300,period_ns,0.769
csi_engine_x4_1300,power_mw,171.386
csi_engine_x4_1300,setup_slack_ns,0.014311
csi_engine_x4_1300,synth_cells,85254
csi_engine_x4_1300,timed_endpoints,101578
csi_engine_x4_1300,wire_length_um,668219
csi_engine_x4_lp,bench_candidate_cycles,512
csi_engine_x4_lp,cell_area_um2,13682.8
csi_engine_x4_lp,core_area_um2,47731
csi_engine_x4_lp,die_area_um2,49645.7
csi_engine_x4_lp,excepted_endpoints,582
csi_engine_x4_lp,exceptions,9
csi_engine_x4_lp,hold_slack_ns,0.009969
csi_engine_x4_lp,max_delays_ns,0.833
csi_engine_x4_lp,period_ns,0.833
csi_engine_x4_lp,power_mw,143.603
csi_engine_x4_lp,setup_slack_ns,0.006017
csi_engine_x4_lp,synth_cells,85106
csi_engine_x4_lp,timed_endpoints,101644
csi_engine_x4_lp,wire_length_um,660444
csi_engine_x4_lp,workload_power_mw,71.6035
csi_engine_x4_lp_eco2,bench_candidate_cycles,512
csi_engine_x4_lp_eco2,cell_area_um2,13885.4
csi_engine_x4_lp_eco2,core_area_um2,47731
csi_engine_x4_lp_eco2,die_area_um2,49645.7
csi_engine_x4_lp_eco2,excepted_endpoints,582
csi_engine_x4_lp_eco2,exceptions,9
csi_engine_x4_lp_eco2,hold_slack_ns,0.011892
csi_engine_x4_lp_eco2,max_delays_ns,0.833
csi_engine_x4_lp_eco2,period_ns,0.833
csi_engine_x4_lp_eco2,power_mw,143.867
csi_engine_x4_lp_eco2,setup_slack_ns,0.016954
csi_engine_x4_lp_eco2,synth_cells,84728
csi_engine_x4_lp_eco2,timed_endpoints,101644
csi_engine_x4_lp_eco2,wire_length_um,663493
csi_engine_x4_lp_eco2,workload_power_mw,71.8668
csi_engine_x4_lp_spare,bench_candidate_cycles,512
csi_engine_x4_lp_spare,cell_area_um2,13885.4
csi_engine_x4_lp_spare,core_area_um2,47731
csi_engine_x4_lp_spare,die_area_um2,49645.7
csi_engine_x4_lp_spare,excepted_endpoints,582
csi_engine_x4_lp_spare,exceptions,9
csi_engine_x4_lp_spare,hold_slack_ns,0.011892
csi_engine_x4_lp_spare,max_delays_ns,0.833
csi_engine_x4_lp_spare,period_ns,0.833
csi_engine_x4_lp_spare,power_mw,143.866
csi_engine_x4_lp_spare,setup_slack_ns,0.016954
csi_engine_x4_lp_spare,synth_cells,85106
csi_engine_x4_lp_spare,timed_endpoints,101644
csi_engine_x4_lp_spare,wire_length_um,663283
csi_engine_x4_lp_spare,workload_power_mw,71.8662
