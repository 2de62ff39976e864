name,figure,value
kearney_sdm,bench_steady_from_ns,224.576
kearney_sdm,bench_steady_to_ns,973.472
kearney_sdm,bench_symbols_per_cycle,16
kearney_sdm,cell_area_um2,9552.04
kearney_sdm,core_area_um2,84647.7
kearney_sdm,die_area_um2,85932.9
kearney_sdm,excepted_endpoints,8
kearney_sdm,exceptions,9
kearney_sdm,hold_slack_ns,0.002271
kearney_sdm,max_delays_ns,0.4
kearney_sdm,period_ns,0.9275
kearney_sdm,power_mw,175.455
kearney_sdm,setup_slack_ns,0.004018
kearney_sdm,synth_cells,62328
kearney_sdm,timed_endpoints,27774
kearney_sdm,wire_length_um,394582
kearney_sdm_eco,bench_steady_from_ns,224.576
kearney_sdm_eco,bench_steady_to_ns,973.472
kearney_sdm_eco,bench_symbols_per_cycle,16
kearney_sdm_eco,cell_area_um2,9554.33
kearney_sdm_eco,core_area_um2,84647.7
kearney_sdm_eco,die_area_um2,85932.9
kearney_sdm_eco,eco_touched_pct,0.5628
kearney_sdm_eco,excepted_endpoints,8
kearney_sdm_eco,exceptions,9
kearney_sdm_eco,hold_slack_ns,0.001802
kearney_sdm_eco,max_delays_ns,0.4
kearney_sdm_eco,period_ns,0.8889
kearney_sdm_eco,power_mw,182.105
kearney_sdm_eco,setup_slack_ns,0.001485
kearney_sdm_eco,synth_cells,62328
kearney_sdm_eco,timed_endpoints,27774
kearney_sdm_eco,wire_length_um,394470
sdm_partition,bench_steady_from_ns,224.576
sdm_partition,bench_steady_to_ns,973.472
sdm_partition,bench_symbols_per_cycle,16
sdm_partition,cell_area_um2,6863.36
sdm_partition,core_area_um2,14119.5
sdm_partition,die_area_um2,14679.3
sdm_partition,excepted_endpoints,0
sdm_partition,exceptions,1
sdm_partition,hold_slack_ns,0.009549
sdm_partition,period_ns,0.9275
sdm_partition,power_mw,35.7607
sdm_partition,setup_slack_ns,0.003762
sdm_partition,synth_cells,48525
sdm_partition,timed_endpoints,22356
sdm_partition,wire_length_um,198707
sdm_partition_eco,bench_steady_from_ns,224.576
sdm_partition_eco,bench_steady_to_ns,973.472
sdm_partition_eco,bench_symbols_per_cycle,16
sdm_partition_eco,cell_area_um2,6863.9
sdm_partition_eco,core_area_um2,14119.5
sdm_partition_eco,die_area_um2,14679.3
sdm_partition_eco,eco_touched_pct,0.0772954
sdm_partition_eco,excepted_endpoints,0
sdm_partition_eco,exceptions,1
sdm_partition_eco,hold_slack_ns,0.009136
sdm_partition_eco,period_ns,0.8889
sdm_partition_eco,power_mw,37.0897
sdm_partition_eco,setup_slack_ns,0.003052
sdm_partition_eco,synth_cells,48525
sdm_partition_eco,timed_endpoints,22356
sdm_partition_eco,wire_length_um,198737
