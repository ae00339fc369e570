name,figure,value
ags_shard,bench_block_cycles,2048
ags_shard,cell_area_um2,7602.7
ags_shard,core_area_um2,150274
ags_shard,die_area_um2,152378
ags_shard,die_aspect,2.99883
ags_shard,excepted_endpoints,32
ags_shard,exceptions,8
ags_shard,hold_slack_ns,0.005811
ags_shard,max_delays_ns,0.889
ags_shard,period_ns,0.889
ags_shard,power_mw,164.207
ags_shard,setup_slack_ns,0.079719
ags_shard,synth_cells,31432
ags_shard,timed_endpoints,55023
ags_shard,wire_length_um,768519
ags_shard_1250,bench_block_cycles,2048
ags_shard_1250,cell_area_um2,7602.7
ags_shard_1250,core_area_um2,150274
ags_shard_1250,die_area_um2,152378
ags_shard_1250,die_aspect,2.99883
ags_shard_1250,excepted_endpoints,32
ags_shard_1250,exceptions,8
ags_shard_1250,hold_slack_ns,0.005811
ags_shard_1250,max_delays_ns,0.8
ags_shard_1250,period_ns,0.8
ags_shard_1250,power_mw,182.569
ags_shard_1250,setup_slack_ns,0.035719
ags_shard_1250,synth_cells,31432
ags_shard_1250,timed_endpoints,55023
ags_shard_1250,wire_length_um,768519
ags_tile,bench_block_cycles,2048
ags_tile,cell_area_um2,4898.41
ags_tile,core_area_um2,7890.11
ags_tile,die_area_um2,8241.73
ags_tile,excepted_endpoints,0
ags_tile,exceptions,4
ags_tile,hold_slack_ns,0.006728
ags_tile,period_ns,0.889
ags_tile,power_mw,9.88613
ags_tile,setup_slack_ns,0.040555
ags_tile,synth_cells,26160
ags_tile,timed_endpoints,27662
ags_tile,wire_length_um,150648
ags_tile_1250,bench_block_cycles,2048
ags_tile_1250,cell_area_um2,4898.41
ags_tile_1250,core_area_um2,7890.11
ags_tile_1250,die_area_um2,8241.73
ags_tile_1250,excepted_endpoints,0
ags_tile_1250,exceptions,4
ags_tile_1250,hold_slack_ns,0.006728
ags_tile_1250,period_ns,0.8
ags_tile_1250,power_mw,10.9806
ags_tile_1250,setup_slack_ns,0.023442
ags_tile_1250,synth_cells,26160
ags_tile_1250,timed_endpoints,27662
ags_tile_1250,wire_length_um,150648
