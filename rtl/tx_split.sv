// ============================================================================
// tx_split.sv : channel shares and fill words of an aggregate
// ============================================================================

module tx_split (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Aggregate and loadings
  input  logic        start_valid,
  output logic        start_ready,
  input  logic [9:0]  words,
  input  logic [9:0]  loading0,
  input  logic [9:0]  loading1,

  // Split
  output logic        result_valid,
  input  logic        result_ready,
  output logic [1:0]  channels,
  output logic [9:0]  share0,
  output logic [10:0] fill0,
  output logic [10:0] fill1
);

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  localparam logic [3:0] IDLE    = 4'd0;
  localparam logic [3:0] PREPARE = 4'd1;
  localparam logic [3:0] DIVIDE  = 4'd2;
  localparam logic [3:0] ROUND   = 4'd3;
  localparam logic [3:0] PRODUCT = 4'd4;
  localparam logic [3:0] CROSS   = 4'd5;
  localparam logic [3:0] RANGE   = 4'd6;
  localparam logic [3:0] FILL    = 4'd7;
  localparam logic [3:0] DONE    = 4'd8;

  // Outcome of the range check
  localparam logic [1:0] ALL_ON_1  = 2'd0;   // S * b0 < 8, channel 0 carries only its header
  localparam logic [1:0] ALL_ON_0  = 2'd1;   // S * b1 < 8, channel 1 carries only its header
  localparam logic [1:0] NO_STEP   = 2'd2;   // no multiple of 4 in the range
  localparam logic [1:0] IN_RANGE  = 2'd3;

  logic [3:0]  state;
  logic [2:0]  step_count;

  logic [9:0]  words_q;
  logic [9:0]  b0;
  logic [9:0]  b1;
  logic [10:0] sum;

  // Each divider register holds the remainder above the dividend bits, which
  // the quotient bits replace. Both hold the fill numerators afterwards.
  logic [22:0] work0;
  logic [22:0] work1;

  logic [10:0] symbols;
  logic [9:0]  nearest;
  logic [20:0] cross0;
  logic [20:0] cross1;
  logic [9:0]  share;
  logic [1:0]  outcome;

  // --------------------------------------------------------------------------
  // Shared multiplier: words * b0, then S * b0
  // --------------------------------------------------------------------------

  logic [10:0] multiplicand;
  logic [20:0] product;

  assign multiplicand = (state == PREPARE) ? {1'b0, words_q} : symbols;
  assign product      = 21'(multiplicand) * 21'(b0);

  // --------------------------------------------------------------------------
  // Restoring division, two quotient bits a cycle
  // --------------------------------------------------------------------------

  function automatic logic [11:0] divide_step(
    input logic [10:0] remainder,
    input logic        next_bit,
    input logic [10:0] divisor
  );
    logic [11:0] shifted;
    logic [10:0] trial;
    shifted = {remainder, next_bit};
    trial   = 11'(shifted - {1'b0, divisor});
    if (shifted >= {1'b0, divisor}) begin
      divide_step = {1'b1, trial};
    end else begin
      divide_step = {1'b0, shifted[10:0]};
    end
  endfunction

  function automatic logic [22:0] divide_two(
    input logic [22:0] work,
    input logic [10:0] divisor
  );
    logic [11:0] first;
    logic [11:0] second;
    first      = divide_step(work[22:12], work[11], divisor);
    second     = divide_step(first[10:0], work[10], divisor);
    divide_two = {second[10:0], work[9:0], first[11], second[11]};
  endfunction

  // --------------------------------------------------------------------------
  // Range of the channel 0 share, in words
  // --------------------------------------------------------------------------

  logic signed [21:0] low_mark;
  logic signed [21:0] high_mark;
  logic signed [21:0] nearest_signed;
  logic               small0;
  logic               small1;
  logic               no_step;
  logic [9:0]         clamped;

  assign low_mark       = $signed({12'd0, words_q}) + 22'sd2 - $signed({3'd0, cross1[20:2]});
  assign high_mark      = $signed({3'd0, cross0[20:2]}) - 22'sd2;
  assign nearest_signed = $signed({12'd0, nearest});
  assign small0         = cross0 < 21'd8;
  assign small1         = cross1 < 21'd8;
  assign no_step        = low_mark > high_mark;

  always_comb begin
    if (nearest_signed < low_mark) begin
      clamped = low_mark[9:0];
    end else if (nearest_signed > high_mark) begin
      clamped = high_mark[9:0];
    end else begin
      clamped = nearest;
    end
  end

  // --------------------------------------------------------------------------
  // Fill numerators
  // --------------------------------------------------------------------------

  // Symbols minus one taken by an 8-byte header alone, for loadings 1 to 7
  function automatic logic [2:0] header_symbols(input logic [2:0] loading);
    case (loading)
      3'd1:    header_symbols = 3'd7;
      3'd2:    header_symbols = 3'd3;
      3'd3:    header_symbols = 3'd2;
      default: header_symbols = 3'd1;
    endcase
  endfunction

  logic signed [22:0] span0;
  logic signed [22:0] span1;
  logic [1:0]         excess;
  logic [1:0]         extra;
  logic signed [22:0] base0;
  logic signed [22:0] base1;
  logic signed [22:0] numerator0;
  logic signed [22:0] numerator1;

  assign span0  = $signed({11'd0, share, 2'd0}) + 23'sd8;
  assign span1  = $signed({11'd0, words_q - share, 2'd0}) + 23'sd8;
  assign excess = 2'(span1[1:0] - cross1[1:0]);

  // Extra symbols of channel 1 past S when the range holds no step
  always_comb begin
    if (b1 == 10'd1) begin
      extra = excess - 2'd1;
    end else if (b1 == 10'd2) begin
      extra = {1'b0, excess == 2'd3};
    end else begin
      extra = 2'd0;
    end
  end

  always_comb begin
    case (outcome)
      ALL_ON_0: base0 = $signed({10'd0, 13'(header_symbols(b1[2:0])) * 13'(b0)});
      NO_STEP:  base0 = $signed({2'd0, cross0}) + $signed({11'd0, 12'(extra) * 12'(b0)});
      default:  base0 = $signed({2'd0, cross0}) - $signed({13'd0, b0});
    endcase
    if (outcome == ALL_ON_1) begin
      base1 = $signed({10'd0, 13'(header_symbols(b0[2:0])) * 13'(b1)});
    end else begin
      base1 = $signed({2'd0, cross1}) - $signed({13'd0, b1});
    end
  end

  assign numerator0 = (outcome == ALL_ON_1) ? 23'sd0 : base0 + 23'sd1 - span0;
  assign numerator1 = (outcome == ALL_ON_0 || outcome == NO_STEP) ? 23'sd0 : base1 + 23'sd1 - span1;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  assign start_ready  = (state == IDLE);
  assign result_valid = (state == DONE);

  logic take;
  logic state_load;
  logic state_clk;

  assign take       = (state == IDLE) && start_valid;
  assign state_load = take || ((state == DONE) && result_ready) || ((state != IDLE) && (state != DONE));

  clock_gate u_state_gate (
    .clk     (clk),
    .enable  (state_load),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      step_count <= 3'd0;
      channels   <= 2'b00;
    end else begin
      case (state)
        IDLE: begin
          if (loading0 != 10'd0 && loading1 != 10'd0) begin
            state    <= PREPARE;
            channels <= 2'b11;
          end else begin
            state    <= DONE;
            channels <= (loading0 == 10'd0 && loading1 != 10'd0) ? 2'b10 : 2'b01;
          end
        end
        PREPARE: begin
          state      <= DIVIDE;
          step_count <= 3'd0;
        end
        DIVIDE: begin
          step_count <= step_count + 3'd1;
          if (step_count == 3'd5) begin
            state <= ROUND;
          end
        end
        ROUND:   state <= PRODUCT;
        PRODUCT: state <= CROSS;
        CROSS:   state <= RANGE;
        RANGE:   state <= FILL;
        FILL:    state <= DONE;
        DONE:    state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  // Each register has its own gate, opened in the steps that load it
  logic work_load;
  logic cross1_load;
  logic share_load;
  logic take_clk;
  logic work_clk;
  logic sum_clk;
  logic round_clk;
  logic cross0_clk;
  logic cross1_clk;
  logic share_clk;

  assign work_load   = take || (state == PREPARE) || (state == DIVIDE) || (state == FILL);
  assign cross1_load = (state == ROUND) || (state == CROSS);
  assign share_load  = take || (state == RANGE);

  // Aggregate
  clock_gate u_take_gate (
    .clk     (clk),
    .enable  (take),
    .test_en (scan_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk) begin
    words_q <= words;
    b0      <= loading0;
    b1      <= loading1;
  end

  // Dividers and fill numerators
  clock_gate u_work_gate (
    .clk     (clk),
    .enable  (work_load),
    .test_en (scan_en),
    .gclk    (work_clk)
  );

  always_ff @(posedge work_clk) begin
    case (state)
      PREPARE: begin
        work0 <= {11'd0, words_q, 2'd0} + 23'd16;
        work1 <= {2'd0, product};
      end
      DIVIDE: begin
        work0 <= divide_two(work0, sum);
        work1 <= divide_two(work1, sum);
      end
      FILL: begin
        work0 <= numerator0;
        work1 <= numerator1;
      end
      default: begin
        work0 <= 23'd0;
        work1 <= 23'd0;
      end
    endcase
  end

  // Divisor
  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (state == PREPARE),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= {1'b0, b0} + {1'b0, b1};
  end

  // Rounded quotients
  clock_gate u_round_gate (
    .clk     (clk),
    .enable  (state == ROUND),
    .test_en (scan_en),
    .gclk    (round_clk)
  );

  always_ff @(posedge round_clk) begin
    symbols <= work0[10:0] + {10'd0, work0[22:12] != 11'd0};
    nearest <= work1[9:0] + {9'd0, {work1[22:12], 1'b0} > {1'b0, sum}};
  end

  // Cross products
  clock_gate u_cross0_gate (
    .clk     (clk),
    .enable  (state == PRODUCT),
    .test_en (scan_en),
    .gclk    (cross0_clk)
  );

  always_ff @(posedge cross0_clk) begin
    cross0 <= product;
  end

  clock_gate u_cross1_gate (
    .clk     (clk),
    .enable  (cross1_load),
    .test_en (scan_en),
    .gclk    (cross1_clk)
  );

  always_ff @(posedge cross1_clk) begin
    if (state == ROUND) begin
      // S * (b0 + b1) from the division: N rounded up to a multiple of the sum
      cross1 <= {8'd0, {1'b0, words_q, 2'd0} + 13'd16 - {2'd0, work0[22:12]}
                       + ((work0[22:12] != 11'd0) ? {2'd0, sum} : 13'd0)};
    end else begin
      cross1 <= cross1 - cross0;
    end
  end

  // Share and range outcome
  clock_gate u_share_gate (
    .clk     (clk),
    .enable  (share_load),
    .test_en (scan_en),
    .gclk    (share_clk)
  );

  always_ff @(posedge share_clk) begin
    if (state == IDLE) begin
      share <= (loading0 == 10'd0 && loading1 != 10'd0) ? 10'd0 : words;
    end else if (small0) begin
      outcome <= ALL_ON_1;
      share   <= 10'd0;
    end else if (small1) begin
      outcome <= ALL_ON_0;
      share   <= words_q;
    end else if (no_step) begin
      outcome <= NO_STEP;
      share   <= high_mark[9:0];
    end else begin
      outcome <= IN_RANGE;
      share   <= clamped;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  logic [10:0] rounded0;
  logic [10:0] rounded1;

  assign rounded0 = work0[12:2] + {10'd0, work0[1:0] != 2'd0};
  assign rounded1 = work1[12:2] + {10'd0, work1[1:0] != 2'd0};

  assign share0 = share;
  assign fill0  = ($signed(work0) > 23'sd0 && channels == 2'b11) ? rounded0 : 11'd0;
  assign fill1  = ($signed(work1) > 23'sd0 && channels == 2'b11) ? rounded1 : 11'd0;

endmodule
