name,figure,value
spgemm_cluster,bench_dense_pair_cycles,1024
spgemm_cluster,cell_area_um2,3041.75
spgemm_cluster,core_area_um2,89008
spgemm_cluster,die_area_um2,89281.9
spgemm_cluster,excepted_endpoints,8
spgemm_cluster,exceptions,9
spgemm_cluster,hold_slack_ns,0.005781
spgemm_cluster,max_delays_ns,0.625
spgemm_cluster,period_ns,1.25
spgemm_cluster,power_mw,245.748
spgemm_cluster,setup_slack_ns,0.029613
spgemm_cluster,synth_cells,13293
spgemm_cluster,timed_endpoints,19434
spgemm_cluster,wire_length_um,235947
spgemm_cluster_eco,bench_dense_pair_cycles,1024
spgemm_cluster_eco,cell_area_um2,3041.96
spgemm_cluster_eco,core_area_um2,89008
spgemm_cluster_eco,die_area_um2,89281.9
spgemm_cluster_eco,excepted_endpoints,8
spgemm_cluster_eco,exceptions,9
spgemm_cluster_eco,hold_slack_ns,0.005787
spgemm_cluster_eco,max_delays_ns,0.625
spgemm_cluster_eco,period_ns,1.25
spgemm_cluster_eco,power_mw,245.748
spgemm_cluster_eco,setup_slack_ns,0.029614
spgemm_cluster_eco,synth_cells,13293
spgemm_cluster_eco,timed_endpoints,19434
spgemm_cluster_eco,wire_length_um,235949
spgemm_cluster_flag,bench_dense_pair_cycles,1024
spgemm_cluster_flag,cell_area_um2,3080.45
spgemm_cluster_flag,core_area_um2,89008
spgemm_cluster_flag,die_area_um2,89281.9
spgemm_cluster_flag,excepted_endpoints,8
spgemm_cluster_flag,exceptions,9
spgemm_cluster_flag,hold_slack_ns,0.005778
spgemm_cluster_flag,max_delays_ns,0.625
spgemm_cluster_flag,period_ns,1.25
spgemm_cluster_flag,power_mw,245.765
spgemm_cluster_flag,setup_slack_ns,0.027465
spgemm_cluster_flag,synth_cells,13293
spgemm_cluster_flag,timed_endpoints,19434
spgemm_cluster_flag,wire_length_um,236170
spgemm_cluster_spare,bench_dense_pair_cycles,1024
spgemm_cluster_spare,cell_area_um2,3080.45
spgemm_cluster_spare,core_area_um2,89008
spgemm_cluster_spare,die_area_um2,89281.9
spgemm_cluster_spare,excepted_endpoints,8
spgemm_cluster_spare,exceptions,9
spgemm_cluster_spare,hold_slack_ns,0.005778
spgemm_cluster_spare,max_delays_ns,0.625
spgemm_cluster_spare,period_ns,1.25
spgemm_cluster_spare,power_mw,245.765
spgemm_cluster_spare,setup_slack_ns,0.027465
spgemm_cluster_spare,synth_cells,13293
spgemm_cluster_spare,timed_endpoints,19434
spgemm_cluster_spare,wire_length_um,236170
spgemm_engine,bench_dense_pair_cycles,1024
spgemm_engine,cell_area_um2,8294.5
spgemm_engine,core_area_um2,18212.2
spgemm_engine,die_area_um2,18474.3
spgemm_engine,excepted_endpoints,0
spgemm_engine,exceptions,4
spgemm_engine,hold_slack_ns,0.003072
spgemm_engine,period_ns,1.25
spgemm_engine,power_mw,59.4639
spgemm_engine,setup_slack_ns,0.007658
spgemm_engine,synth_cells,56243
spgemm_engine,timed_endpoints,39972
spgemm_engine,wire_length_um,350215
spgemm_engine_eco,bench_dense_pair_cycles,1024
spgemm_engine_eco,cell_area_um2,8302.6
spgemm_engine_eco,core_area_um2,18212.2
spgemm_engine_eco,die_area_um2,18474.3
spgemm_engine_eco,excepted_endpoints,0
spgemm_engine_eco,exceptions,4
spgemm_engine_eco,hold_slack_ns,0.002799
spgemm_engine_eco,period_ns,1.25
spgemm_engine_eco,power_mw,59.4803
spgemm_engine_eco,setup_slack_ns,0.007192
spgemm_engine_eco,synth_cells,56342
spgemm_engine_eco,timed_endpoints,40010
spgemm_engine_eco,wire_length_um,352330
spgemm_engine_flag,bench_dense_pair_cycles,1024
spgemm_engine_flag,cell_area_um2,8379.58
spgemm_engine_flag,core_area_um2,18212.2
spgemm_engine_flag,die_area_um2,18474.3
spgemm_engine_flag,excepted_endpoints,0
spgemm_engine_flag,exceptions,4
spgemm_engine_flag,hold_slack_ns,0.00328
spgemm_engine_flag,period_ns,1.25
spgemm_engine_flag,power_mw,59.5418
spgemm_engine_flag,setup_slack_ns,0.006894
spgemm_engine_flag,synth_cells,56066
spgemm_engine_flag,timed_endpoints,40032
spgemm_engine_flag,wire_length_um,356479
spgemm_engine_rel12,bench_dense_pair_cycles,1024
spgemm_engine_rel12,cell_area_um2,8474.68
spgemm_engine_rel12,core_area_um2,18212.2
spgemm_engine_rel12,die_area_um2,18474.3
spgemm_engine_rel12,excepted_endpoints,0
spgemm_engine_rel12,exceptions,4
spgemm_engine_rel12,hold_slack_ns,0.004603
spgemm_engine_rel12,logic_power_mw,11.6964
spgemm_engine_rel12,period_ns,1.25
spgemm_engine_rel12,power_mw,53.788
spgemm_engine_rel12,setup_slack_ns,0.008649
spgemm_engine_rel12,synth_cells,49975
spgemm_engine_rel12,timed_endpoints,40648
spgemm_engine_rel12,wire_length_um,362826
spgemm_engine_spare,bench_dense_pair_cycles,1024
spgemm_engine_spare,cell_area_um2,8379.58
spgemm_engine_spare,core_area_um2,18212.2
spgemm_engine_spare,die_area_um2,18474.3
spgemm_engine_spare,excepted_endpoints,0
spgemm_engine_spare,exceptions,4
spgemm_engine_spare,hold_slack_ns,0.002927
spgemm_engine_spare,period_ns,1.25
spgemm_engine_spare,power_mw,59.5318
spgemm_engine_spare,setup_slack_ns,0.007821
spgemm_engine_spare,synth_cells,56342
spgemm_engine_spare,timed_endpoints,40010
spgemm_engine_spare,wire_length_um,352875
