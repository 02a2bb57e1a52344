// ============================================================================
// files.f : testbench sources in compile order
// ============================================================================
tb/agg_model.sv
tb/agg_stream_source.sv
tb/agg_stream_sink.sv
tb/agg_stream_monitor.sv
tb/agg_ring_master.sv
tb/lingcod_agg_tb.sv
