// ============================================================================
// agg_stream_sink.sv : random ready for a stream the design drives
// ============================================================================

module agg_stream_sink (
  input  logic clk,
  output logic ready
);

  import agg_model::*;

  int        ready_percent = 100;
  agg_random rnd;

  initial ready = 1'b0;

  always @(posedge clk)
    ready <= (rnd == null) ? ready_percent > 0 : rnd.chance(ready_percent);

endmodule
