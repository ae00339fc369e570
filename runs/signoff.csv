name,figure,value
ags_shard,bench_block_cycles,2048
ags_shard,cell_area_um2,7587.69
ags_shard,core_area_um2,150274
ags_shard,die_area_um2,152378
ags_shard,die_aspect,2.99883
ags_shard,excepted_endpoints,32
ags_shard,exceptions,8
ags_shard,hold_slack_ns,0.006022
ags_shard,max_delays_ns,0.889
ags_shard,period_ns,0.889
ags_shard,power_mw,162.694
ags_shard,setup_slack_ns,0.030915
ags_shard,synth_cells,31195
ags_shard,timed_endpoints,55007
ags_shard,wire_length_um,747027
ags_shard-eco,bench_block_cycles,2048
ags_shard-eco,cell_area_um2,7587.69
ags_shard-eco,core_area_um2,150274
ags_shard-eco,die_area_um2,152378
ags_shard-eco,die_aspect,2.99883
ags_shard-eco,excepted_endpoints,32
ags_shard-eco,exceptions,8
ags_shard-eco,hold_slack_ns,0.006022
ags_shard-eco,max_delays_ns,0.889
ags_shard-eco,period_ns,0.889
ags_shard-eco,power_mw,162.694
ags_shard-eco,setup_slack_ns,0.030915
ags_shard-eco,synth_cells,31752
ags_shard-eco,timed_endpoints,55009
ags_shard-eco,wire_length_um,747267
ags_tile,bench_block_cycles,2048
ags_tile,cell_area_um2,4849.15
ags_tile,core_area_um2,7757.03
ags_tile,die_area_um2,8103.21
ags_tile,excepted_endpoints,0
ags_tile,exceptions,4
ags_tile,hold_slack_ns,0.006911
ags_tile,period_ns,0.889
ags_tile,power_mw,9.66701
ags_tile,setup_slack_ns,0.026412
ags_tile,synth_cells,25551
ags_tile,timed_endpoints,27662
ags_tile,wire_length_um,148612
