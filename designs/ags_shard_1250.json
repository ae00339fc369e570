{
  "top": "ags_shard",
  "files": [
    "rtl/ags_pkg.sv",
    "rtl/ags_fp_add.sv",
    "rtl/ags_fp_mul.sv",
    "rtl/ags_exp2.sv",
    "rtl/ags_pair_merge.sv",
    "rtl/ags_clock_gate.sv",
    "rtl/ags_chunk_sum.sv",
    "rtl/ags_tile_lanes.sv",
    "rtl/ags_acc_ring.sv",
    "rtl/ags_local_buffer.sv",
    "rtl/ags_tile_stats.sv",
    "rtl/ags_col_chain.sv",
    "rtl/ags_row_records.sv",
    "rtl/ags_tile.sv",
    "rtl/ags_ring_pkg.sv",
    "rtl/ags_reset_sync.sv",
    "rtl/ags_reset_pipe.sv",
    "rtl/ags_clock_divider.sv",
    "rtl/ags_pt_stage.sv",
    "rtl/ags_sram.sv",
    "rtl/ags_flit_fifo.sv",
    "rtl/ags_ring_rx.sv",
    "rtl/ags_forwarder.sv",
    "rtl/ags_ring_tx.sv",
    "rtl/ags_remote_buffer.sv",
    "rtl/ags_local_store.sv",
    "rtl/ags_feed_engine.sv",
    "rtl/ags_load_port.sv",
    "rtl/ags_sequencer.sv",
    "rtl/ags_stats_merge.sv",
    "rtl/ags_stats_return.sv",
    "rtl/ags_core_events.sv",
    "rtl/ags_axi_regs.sv",
    "rtl/ags_shard.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ags_shard_tb",
    "files": [
      "tb/ags_tb_pkg.sv",
      "tb/ags_tb_case.sv",
      "tb/ags_tb_ring_source.sv",
      "tb/ags_tb_ring_sink.sv",
      "tb/ags_tb_load_master.sv",
      "tb/ags_tb_stat_sink.sv",
      "tb/ags_tb_passthrough.sv",
      "tb/ags_tb_axi_master.sv",
      "tb/ags_shard_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": {
      "workload": "+test=workload",
      "late_stats": "+test=late_stats +phase=1 +stats_delay=2600 +watchdog=120000",
      "basic": "+test=basic +phase=1",
      "stat_stall": "+test=stat_stall +phase=1",
      "forward": "+test=forward",
      "core_reset": "+test=core_reset",
      "link_reset": "+test=link_reset +phase=1",
      "axi_reset": "+test=axi_reset",
      "phase_even": "+test=phases +phase=0 +verilator+rand+reset+2 +verilator+seed+11",
      "phase_odd": "+test=phases +phase=1 +verilator+rand+reset+2 +verilator+seed+12",
      "reset_lengths": "+test=reset_lengths +phase=1 +verilator+rand+reset+2 +verilator+seed+13",
      "reload": "+test=reload"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/ags_model.py",
  "macros": [
    "fakeram_256x128",
    "ags_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ags_shard/config.mk",
    "sdc": [
      "constraints/ags_shard.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
