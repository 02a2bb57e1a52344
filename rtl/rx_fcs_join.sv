// ============================================================================
// rx_fcs_join.sv : CRC remainder join for a cut frame
// ============================================================================

module rx_fcs_join (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [31:0] head_remainder,
  input  logic [31:0] tail_remainder,
  input  logic [10:0] tail_bytes,
  output logic        busy,
  output logic        match
);

  // The head remainder is carried over the tail length by multiplying it
  // with x^(8n) modulo the generator, one table constant x^(8 * 2^i) for
  // each set bit i of n. Values are in the reflected register form.
  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;
  localparam logic [31:0] GENERATOR = 32'h04C1_1DB7;

  // x^k mod G in plain bit order, for the reduction of the product
  function automatic logic [31:0] power_of_x(input int k);
    logic [31:0] value;
    value = 32'd1;
    for (int s = 0; s < k; s++) begin
      value = value[31] ? ((value << 1) ^ GENERATOR) : (value << 1);
    end
    return value;
  endfunction

  function automatic logic [31:0] reverse(input logic [31:0] value);
    logic [31:0] flipped;
    for (int i = 0; i < 32; i++) begin
      flipped[i] = value[31 - i];
    end
    return flipped;
  endfunction

  // Carry-less product, then a fixed reduction of bits 62 to 32
  function automatic logic [31:0] multiply(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] plain_a;
    logic [31:0] plain_b;
    logic [62:0] product;
    logic [31:0] result;
    logic [62:0] terms;
    plain_a = reverse(a);
    plain_b = reverse(b);
    for (int k = 0; k < 63; k++) begin
      terms = '0;
      for (int i = 0; i < 32; i++) begin
        if (k - i >= 0 && k - i < 32) begin
          terms[i] = plain_a[i] & plain_b[k - i];
        end
      end
      product[k] = ^terms;
    end
    result = product[31:0];
    for (int k = 32; k < 63; k++) begin
      result = result ^ (product[k] ? power_of_x(k) : 32'd0);
    end
    return reverse(result);
  endfunction

  logic [31:0] accumulator;
  logic [3:0]  step;
  logic [31:0] factor;
  logic [15:0] length_bits;
  logic        load;
  logic        gclk;
  logic        step_gclk;

  // x^(8 * 2^i) mod G, i = 0 to 10
  always_comb begin
    case (step)
      4'd0:    factor = 32'h0080_0000;
      4'd1:    factor = 32'h0000_8000;
      4'd2:    factor = 32'hEDB8_8320;
      4'd3:    factor = 32'hB1E6_B092;
      4'd4:    factor = 32'hA06A_2517;
      4'd5:    factor = 32'hED62_7DAE;
      4'd6:    factor = 32'h88D1_4467;
      4'd7:    factor = 32'hD7BB_FE6A;
      4'd8:    factor = 32'hEC44_7F11;
      4'd9:    factor = 32'h8E7E_A170;
      default: factor = 32'h6427_800E;
    endcase
  end

  // Step control
  clock_gate step_gate (
    .clk     (clk),
    .enable  (start | busy),
    .test_en (scan_en),
    .gclk    (step_gclk)
  );

  always_ff @(posedge step_gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 4'd0;
    end else if (busy) begin
      busy <= (step != 4'd10);
      step <= step + 4'd1;
    end
  end

  // Accumulator
  assign length_bits = {5'd0, tail_bytes};
  assign load        = start | (busy & length_bits[step]);

  clock_gate accumulator_gate (
    .clk     (clk),
    .enable  (load),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (start) begin
      accumulator <= head_remainder;
    end else begin
      accumulator <= multiply(accumulator, factor);
    end
  end

  assign match = ((accumulator ^ tail_remainder) == RESIDUE);

endmodule
