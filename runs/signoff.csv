name,figure,value
ags_shard,bench_block_cycles,2048
ags_shard,cell_area_um2,7256.58
ags_shard,core_area_um2,150274
ags_shard,die_area_um2,152378
ags_shard,die_aspect,2.99883
ags_shard,excepted_endpoints,32
ags_shard,exceptions,8
ags_shard,hold_slack_ns,0.006668
ags_shard,max_delays_ns,0.889
ags_shard,period_ns,0.889
ags_shard,power_mw,165.293
ags_shard,setup_slack_ns,0.047416
ags_shard,synth_cells,31286
ags_shard,timed_endpoints,54375
ags_shard,wire_length_um,769943
ags_shard-eco,bench_block_cycles,2048
ags_shard-eco,cell_area_um2,7276.98
ags_shard-eco,core_area_um2,150274
ags_shard-eco,die_area_um2,152378
ags_shard-eco,die_aspect,2.99883
ags_shard-eco,excepted_endpoints,32
ags_shard-eco,exceptions,8
ags_shard-eco,hold_slack_ns,0.006672
ags_shard-eco,max_delays_ns,0.889
ags_shard-eco,period_ns,0.889
ags_shard-eco,power_mw,165.32
ags_shard-eco,setup_slack_ns,0.047416
ags_shard-eco,synth_cells,31195
ags_shard-eco,timed_endpoints,54439
ags_shard-eco,wire_length_um,772277
ags_tile,bench_block_cycles,2048
ags_tile,cell_area_um2,4848.14
ags_tile,core_area_um2,7757.03
ags_tile,die_area_um2,8103.21
ags_tile,excepted_endpoints,0
ags_tile,exceptions,4
ags_tile,hold_slack_ns,0.007073
ags_tile,period_ns,0.889
ags_tile,power_mw,10.112
ags_tile,setup_slack_ns,0.028878
ags_tile,synth_cells,25551
ags_tile,timed_endpoints,27602
ags_tile,wire_length_um,149380
