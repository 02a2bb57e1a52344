// ============================================================================
// agg_stream_source.sv : valid/ready stream driver from a packet queue
// ============================================================================

module agg_stream_source #(
  parameter bit RESUME_CUT = 1'b0   // finish a packet cut by a core reset after it
) (
  input  logic        clk,
  input  logic        in_reset,
  input  logic        next_ok,
  output logic [31:0] data,
  output logic [3:0]  keep,
  output logic        last,
  output logic        valid,
  input  logic        ready
);

  import agg_model::*;

  stream_packet queue[$];
  int           valid_percent = 100;
  bit           hold_in_reset;    // keep offering through a core reset, as a neighbour that is not reset
  agg_random    rnd;
  stream_packet current;
  int           index;
  int           aborted;

  initial begin
    data  = '0;
    keep  = '0;
    last  = 1'b0;
    valid = 1'b0;
  end

  function automatic bit idle();
    return current == null && queue.size() == 0;
  endfunction

  function automatic void flush();
    queue.delete();
    if (current != null && index == 0)
      current = null;
  endfunction

  always @(posedge clk) begin
    bit offer;
    bit stopped;

    // Word taken, or packet cut by a core reset
    stopped = in_reset && !hold_in_reset;
    if (stopped) begin
      if (current != null && index > 0 && !RESUME_CUT) begin
        current = null;
        aborted++;
      end
    end else if (valid && ready) begin
      index++;
      if (index >= current.words.size())
        current = null;
    end

    // Next word
    if (current == null && queue.size() > 0) begin
      current = queue.pop_front();
      index = 0;
    end
    if ((!next_ok && !hold_in_reset) || current == null) begin
      valid <= 1'b0;
    end else if (!(valid && !ready && !stopped)) begin
      offer = (rnd == null) ? valid_percent > 0 : rnd.chance(valid_percent);
      valid <= offer;
      data  <= current.words[index];
      last  <= index == current.words.size() - 1;
      keep  <= (index == current.words.size() - 1) ? current.last_keep : 4'b1111;
    end
  end

endmodule
