name,figure,value
bvh_partition,bench_batch_cycles,2419
bvh_partition,bench_deep_batch_cycles,2770
bvh_partition,cell_area_um2,5626.77
bvh_partition,core_area_um2,18323.2
bvh_partition,die_area_um2,19271.3
bvh_partition,excepted_endpoints,0
bvh_partition,exceptions,2
bvh_partition,hold_slack_ns,6.2e-05
bvh_partition,period_ns,1.25
bvh_partition,power_mw,27.4672
bvh_partition,setup_slack_ns,0.031939
bvh_partition,synth_cells,27332
bvh_partition,timed_endpoints,39638
bvh_partition,wire_length_um,376113
bvh_top,bench_batch_cycles,2419
bvh_top,bench_deep_batch_cycles,2770
bvh_top,cell_area_um2,9708.09
bvh_top,core_area_um2,217546
bvh_top,die_area_um2,221968
bvh_top,excepted_endpoints,98
bvh_top,exceptions,8
bvh_top,hold_slack_ns,0.006833
bvh_top,max_delays_ns,11.25
bvh_top,period_ns,1.25
bvh_top,power_mw,21.3074
bvh_top,setup_slack_ns,0.02594
bvh_top,synth_cells,39699
bvh_top,timed_endpoints,76564
bvh_top,wire_length_um,991663
