{
  "top": "lingcod_agg",
  "files": [
    "rtl/lingcod_agg_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/lingcod_agg.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/rx_crc32.sv",
    "rtl/rx_deaggregator.sv",
    "rtl/rx_fcs_join.sv",
    "rtl/rx_ingress.sv",
    "rtl/rx_path.sv",
    "rtl/rx_tracker.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_bank_port.sv",
    "rtl/tx_channel_pipe.sv",
    "rtl/tx_classifier.sv",
    "rtl/tx_distributor.sv",
    "rtl/tx_fragment_reader.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_packer.sv",
    "rtl/tx_page_pool.sv",
    "rtl/tx_path.sv",
    "rtl/tx_queues.sv",
    "rtl/tx_split.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lingcod_agg_tb",
    "files": [
      "tb/agg_model.sv",
      "tb/agg_stream_source.sv",
      "tb/agg_stream_sink.sv",
      "tb/agg_stream_monitor.sv",
      "tb/agg_ring_master.sv",
      "tb/lingcod_agg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=classify,zero_loading,drop_pages +seed=2",
      "+test=close_rules,queue_alike,hold_at_open,hold_every_queue +seed=3",
      "+test=split,split_fill,pair_start +seed=4",
      "+test=reorder,window_resume,every_source,offset_order +seed=5",
      "+test=restart,two_sources +seed=6",
      "+test=fcs,cut_fragment,cut_length,cut_landing +seed=7",
      "+test=ring,read_only +seed=8",
      "+test=resets,reset_cut +seed=9",
      "+test=backpressure,bank_full,lane_full +seed=10",
      "+test=loopback +seed=11",
      "+test=protocol,lone_page +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/agg_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}