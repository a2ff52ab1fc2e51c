name,figure,value
bp_cluster,bench_batch_cycles,2048
bp_cluster,bench_batch_cycles_after_stall,2048
bp_cluster,cell_area_um2,5125.25
bp_cluster,core_area_um2,192074
bp_cluster,die_area_um2,194011
bp_cluster,excepted_endpoints,254
bp_cluster,exceptions,14
bp_cluster,hold_slack_ns,0.003665
bp_cluster,max_delays_ns,2.829
bp_cluster,period_ns,0.943
bp_cluster,power_mw,518.397
bp_cluster,setup_slack_ns,0.022375
bp_cluster,synth_cells,28878
bp_cluster,timed_endpoints,31681
bp_cluster,wire_length_um,351678
bp_cluster_eco,bench_batch_cycles,2048
bp_cluster_eco,bench_batch_cycles_after_stall,2048
bp_cluster_eco,cell_area_um2,5146.05
bp_cluster_eco,core_area_um2,192074
bp_cluster_eco,die_area_um2,194011
bp_cluster_eco,excepted_endpoints,282
bp_cluster_eco,exceptions,14
bp_cluster_eco,hold_slack_ns,0.003743
bp_cluster_eco,max_delays_ns,2.829
bp_cluster_eco,period_ns,0.943
bp_cluster_eco,power_mw,518.439
bp_cluster_eco,setup_slack_ns,0.021949
bp_cluster_eco,synth_cells,29283
bp_cluster_eco,timed_endpoints,31813
bp_cluster_eco,wire_length_um,353789
bp_tile,bench_lanes,4
bp_tile,bench_subimage_cycles,1819
bp_tile,cell_area_um2,5253.83
bp_tile,core_area_um2,14748
bp_tile,die_area_um2,14883.7
bp_tile,excepted_endpoints,0
bp_tile,exceptions,2
bp_tile,hold_slack_ns,0.003009
bp_tile,period_ns,0.943
bp_tile,power_mw,61.9673
bp_tile,setup_slack_ns,0.184456
bp_tile,subimage_cycles_over_work,-356
bp_tile,synth_cells,33857
bp_tile,timed_endpoints,25840
bp_tile,wire_length_um,216971
