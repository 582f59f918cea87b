name,figure,value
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
