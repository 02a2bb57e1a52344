// ============================================================================
// agg_stream_sink.sv : random ready for a stream the design drives
// ============================================================================

module agg_stream_sink (
  input  logic clk,
  input  logic valid,
  input  logic last,
  output logic ready
);

  import agg_model::*;

  int        ready_percent = 100;
  int        pause_at = -1;   // ready stays low once this many words of a packet are taken
  int        taken;
  agg_random rnd;

  initial ready = 1'b0;

  always @(posedge clk) begin
    if (valid === 1'b1 && ready === 1'b1)
      taken = (last === 1'b1) ? 0 : taken + 1;
    if (pause_at >= 0 && taken >= pause_at)
      ready <= 1'b0;
    else
      ready <= (rnd == null) ? ready_percent > 0 : rnd.chance(ready_percent);
  end

endmodule
