// ============================================================================
// rx_crc32.sv : CRC-32 update over one to four bytes
// ============================================================================

module rx_crc32 (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  input  logic [1:0]  bytes_m1,
  output logic [31:0] crc_out
);

  // IEEE 802.3, reflected register, first byte in bits 7:0
  localparam logic [31:0] POLY = 32'hEDB8_8320;

  // Row k holds the register bits that feed bit k after the given number of
  // bit steps, so every output bit is one balanced XOR tree.
  function automatic logic [31:0][31:0] step_matrix(input int steps);
    logic [31:0][31:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int i = 0; i < 32; i++) begin
      column = 32'd1 << i;
      for (int s = 0; s < steps; s++) begin
        column = column[0] ? ((column >> 1) ^ POLY) : (column >> 1);
      end
      for (int k = 0; k < 32; k++) begin
        rows[k][i] = column[k];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][31:0] STEP8  = step_matrix(8);
  localparam logic [31:0][31:0] STEP16 = step_matrix(16);
  localparam logic [31:0][31:0] STEP24 = step_matrix(24);
  localparam logic [31:0][31:0] STEP32 = step_matrix(32);

  logic [31:0] mixed1;
  logic [31:0] mixed2;
  logic [31:0] mixed3;
  logic [31:0] mixed4;
  logic [31:0] result1;
  logic [31:0] result2;
  logic [31:0] result3;
  logic [31:0] result4;

  assign mixed1 = crc_in ^ {24'd0, data[7:0]};
  assign mixed2 = crc_in ^ {16'd0, data[15:0]};
  assign mixed3 = crc_in ^ {8'd0, data[23:0]};
  assign mixed4 = crc_in ^ data;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      result1[k] = ^(mixed1 & STEP8[k]);
      result2[k] = ^(mixed2 & STEP16[k]);
      result3[k] = ^(mixed3 & STEP24[k]);
      result4[k] = ^(mixed4 & STEP32[k]);
    end
  end

  always_comb begin
    case (bytes_m1)
      2'd0:    crc_out = result1;
      2'd1:    crc_out = result2;
      2'd2:    crc_out = result3;
      default: crc_out = result4;
    endcase
  end

endmodule
