name,figure,value
ags_shard,bench_block_cycles,2048
ags_shard,cell_area_um2,7695.73
ags_shard,core_area_um2,150274
ags_shard,die_area_um2,152378
ags_shard,die_aspect,2.99883
ags_shard,excepted_endpoints,32
ags_shard,exceptions,8
ags_shard,hold_slack_ns,0.008234
ags_shard,max_delays_ns,0.889
ags_shard,period_ns,0.889
ags_shard,power_mw,163.827
ags_shard,setup_slack_ns,0.068014
ags_shard,synth_cells,31951
ags_shard,timed_endpoints,55019
ags_shard,wire_length_um,760958
ags_shard_1250,bench_block_cycles,2048
ags_shard_1250,cell_area_um2,7695.73
ags_shard_1250,core_area_um2,150274
ags_shard_1250,die_area_um2,152378
ags_shard_1250,die_aspect,2.99883
ags_shard_1250,excepted_endpoints,32
ags_shard_1250,exceptions,8
ags_shard_1250,hold_slack_ns,0.008234
ags_shard_1250,max_delays_ns,0.8
ags_shard_1250,period_ns,0.8
ags_shard_1250,power_mw,182.147
ags_shard_1250,setup_slack_ns,0.019014
ags_shard_1250,synth_cells,31951
ags_shard_1250,timed_endpoints,55019
ags_shard_1250,wire_length_um,760958
ags_tile,bench_block_cycles,2048
ags_tile,cell_area_um2,4891.05
ags_tile,core_area_um2,7890.11
ags_tile,die_area_um2,8241.73
ags_tile,excepted_endpoints,0
ags_tile,exceptions,4
ags_tile,hold_slack_ns,0.007025
ags_tile,period_ns,0.889
ags_tile,power_mw,9.82242
ags_tile,setup_slack_ns,0.039672
ags_tile,synth_cells,26160
ags_tile,timed_endpoints,27662
ags_tile,wire_length_um,150531
ags_tile_1250,bench_block_cycles,2048
ags_tile_1250,cell_area_um2,4891.05
ags_tile_1250,core_area_um2,7890.11
ags_tile_1250,die_area_um2,8241.73
ags_tile_1250,excepted_endpoints,0
ags_tile_1250,exceptions,4
ags_tile_1250,hold_slack_ns,0.007025
ags_tile_1250,period_ns,0.8
ags_tile_1250,power_mw,10.9097
ags_tile_1250,setup_slack_ns,0.020257
ags_tile_1250,synth_cells,26160
ags_tile_1250,timed_endpoints,27662
ags_tile_1250,wire_length_um,150531
