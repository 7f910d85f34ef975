// -----------------------------------------------------------------------------
// wme_fp_mul.sv
// Three-stage FP32 multiplier with the divide steps
// -----------------------------------------------------------------------------
module wme_fp_mul (
  input  logic        clk,
  input  logic        enable,
  input  logic [1:0]  mode,
  input  logic [39:0] a,
  input  logic [39:0] b,
  output logic [39:0] product
);

  import wme_pkg::*;

  localparam logic [1:0] MODE_MUL  = 2'd0;
  localparam logic [1:0] MODE_DIVT = 2'd1;
  localparam logic [1:0] MODE_DIVY = 2'd2;
  localparam logic [1:0] MODE_DIVQ = 2'd3;

  localparam int WIDTH  = 61;
  localparam int DIGITS = 15;

  // ---------------------------------------------------------------------------
  // Operand fields
  // ---------------------------------------------------------------------------
  logic        a_sign;
  logic [7:0]  a_exponent;
  logic        a_zero;
  logic        a_nan;
  logic        a_infinite;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic        b_zero;
  logic        b_maximum;
  logic        b_nan;
  logic        b_infinite;
  logic [1:0]  y_class;
  logic        y_sign;
  logic [7:0]  y_exponent;
  logic [28:0] y_fraction;
  logic        quotient_step;
  logic        seed_step;

  assign a_sign     = a[31];
  assign a_exponent = a[30:23];
  assign a_zero     = a_exponent == 8'h00;
  assign a_nan      = (a_exponent == 8'hFF) & (a[22:0] != '0);
  assign a_infinite = (a_exponent == 8'hFF) & (a[22:0] == '0);

  assign b_sign     = b[31];
  assign b_exponent = b[30:23];
  assign b_zero     = b_exponent == 8'h00;
  assign b_maximum  = b_exponent == 8'hFF;
  assign b_nan      = b_maximum & (b[22:0] != '0);
  assign b_infinite = b_maximum & (b[22:0] == '0);

  assign y_class    = b[39:38];
  assign y_sign     = b[37];
  assign y_exponent = b[36:29];
  assign y_fraction = b[28:0];

  assign quotient_step = mode == MODE_DIVQ;
  assign seed_step     = (mode == MODE_DIVT) | (mode == MODE_DIVY);

  // ---------------------------------------------------------------------------
  // Stage 1: multiplicand
  // ---------------------------------------------------------------------------

  // Reciprocal normalization
  // A y from DIVY has its leading one at bit 28 or 27, but any 40-bit value
  // can reach DIVQ, so the full normalization shift is kept.
  logic [4:0]  leading_zeros;
  logic        y_empty;
  logic [28:0] y_normalized;

  wme_fp_leading_zeros u_leading_zeros (
    .value ({y_fraction, 3'b0}),
    .count (leading_zeros),
    .zero  (y_empty)
  );

  assign y_normalized = y_fraction << leading_zeros;

  // Seed blocks, selected in stage 2
  logic [24:0] seed_plain;
  logic [24:0] seed_incremented;
  logic [3:0]  seed_generate;
  logic [3:0]  seed_propagate;
  logic        seed_carry_in;

  wme_recip_seed u_seed (
    .fraction         (b[22:6]),
    .seed_plain       (seed_plain),
    .seed_incremented (seed_incremented),
    .block_generate   (seed_generate),
    .block_propagate  (seed_propagate),
    .carry_in         (seed_carry_in)
  );

  // MUL and DIVQ products have their leading one at bit 52 or 51
  logic [28:0] multiplicand;

  always_comb begin
    if (quotient_step) begin
      multiplicand = y_normalized;
    end else if (seed_step) begin
      multiplicand = {4'b0, seed_plain};
    end else begin
      multiplicand = {1'b1, b[22:0], 5'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: Booth digits
  // ---------------------------------------------------------------------------

  // DIVY multiplies by 2^36 - e = 2^36 + 1 + ~e. The digits take ~e and a
  // seed row in stage 2 adds 2^36 + 1 times the seed.
  logic [29:0]       multiplier;
  logic [DIGITS-1:0] digit_negative;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;

  always_comb begin
    case (mode)
      MODE_DIVY: multiplier = ~{a[39], a[39:11]};
      MODE_DIVT: multiplier = {6'b0, 1'b1, b[22:0]};
      default:   multiplier = {6'b0, 1'b1, a[22:0]};
    endcase
  end

  wme_fp_booth_encode #(
    .DIGITS     (DIGITS)
  ) u_encode (
    .multiplier (multiplier),
    .negative   (digit_negative),
    .one        (digit_one),
    .two        (digit_two)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: exponent, sign and special results
  // ---------------------------------------------------------------------------

  // The divide steps keep the divisor's sign, exponent and class in the
  // same fields, with the class as the special flags. DIVQ subtracts the
  // normalization count of y in stage 2, off the count's path.
  logic [9:0] exponent_base;
  logic       result_sign;
  logic       special_nan;
  logic       special_infinite;
  logic       special_zero;

  always_comb begin
    if (seed_step) begin
      exponent_base    = 10'(b_exponent);
      result_sign      = b_sign;
      special_nan      = b_nan;
      special_infinite = b_infinite;
      special_zero     = b_zero;
    end else if (quotient_step) begin
      exponent_base    = 10'(a_exponent) - 10'(y_exponent) + 10'd127;
      result_sign      = a_sign ^ y_sign;
      special_nan      = a_nan | (y_class == CLASS_NAN) | ((y_class == CLASS_ZERO) & a_zero) | ((y_class == CLASS_INF) & a_infinite);
      special_infinite = (y_class == CLASS_ZERO) | a_infinite;
      special_zero     = (y_class == CLASS_INF) | a_zero | y_empty;
    end else begin
      exponent_base    = 10'(a_exponent) + 10'(b_exponent) - 10'd127;
      result_sign      = a_sign ^ b_sign;
      special_nan      = a_nan | b_nan | (a_infinite & b_zero) | (a_zero & b_infinite);
      special_infinite = a_infinite | b_infinite;
      special_zero     = a_zero | b_zero;
    end
  end

  // ---------------------------------------------------------------------------
  // Prepared operand register
  // ---------------------------------------------------------------------------
  logic              enable_delayed;
  logic [1:0]        prepared_mode;
  logic [28:0]       prepared_multiplicand;
  logic [24:0]       prepared_incremented;
  logic [3:0]        prepared_generate;
  logic [3:0]        prepared_propagate;
  logic              prepared_carry_in;
  logic [DIGITS-1:0] prepared_negative;
  logic [DIGITS-1:0] prepared_one;
  logic [DIGITS-1:0] prepared_two;
  logic [9:0]        prepared_exponent;
  logic [4:0]        prepared_shift;
  logic              prepared_sign;
  logic              prepared_nan;
  logic              prepared_infinite;
  logic              prepared_zero;

  always_ff @(posedge clk) begin
    enable_delayed <= enable;
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      prepared_mode         <= mode;
      prepared_multiplicand <= multiplicand;
      prepared_incremented  <= seed_incremented;
      prepared_generate     <= seed_step ? seed_generate : '0;
      prepared_propagate    <= seed_step ? seed_propagate : '0;
      prepared_carry_in     <= seed_step & seed_carry_in;
      prepared_negative     <= digit_negative;
      prepared_one          <= digit_one;
      prepared_two          <= digit_two;
      prepared_exponent     <= exponent_base;
      prepared_shift        <= quotient_step ? leading_zeros : 5'd0;
      prepared_sign         <= result_sign;
      prepared_nan          <= special_nan;
      prepared_infinite     <= special_infinite;
      prepared_zero         <= special_zero;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: partial products and carry-save tree
  // ---------------------------------------------------------------------------

  // Seed block carries
  // The block carries are zero outside the divide steps, which selects the
  // plain blocks and passes the multiplicand unchanged.
  logic [4:0]  block_carry;
  logic [24:0] resolved_seed;
  logic [28:0] resolved_multiplicand;

  assign block_carry[0] = prepared_carry_in;

  for (genvar block = 1; block < 5; block++) begin : g_block_carry
    assign block_carry[block] = prepared_generate[block-1] | (prepared_propagate[block-1] & block_carry[block-1]);
  end

  for (genvar block = 0; block < 5; block++) begin : g_seed_block
    assign resolved_seed[5*block+4:5*block] = block_carry[block] ? prepared_incremented[5*block+4:5*block] : prepared_multiplicand[5*block+4:5*block];
  end

  assign resolved_multiplicand = {prepared_multiplicand[28:25], resolved_seed};

  logic [DIGITS-1:0][WIDTH-1:0] digit_rows;
  logic [WIDTH-1:0]             last_increment;
  logic [WIDTH-1:0]             seed_row;
  logic [WIDTH-1:0]             rounding_row;
  logic [DIGITS:0][WIDTH-1:0]   tree_rows;
  logic [WIDTH-1:0]             tree_sum;
  logic [WIDTH-1:0]             tree_carry;

  wme_fp_booth_rows #(
    .MULTIPLICAND   (29),
    .DIGITS         (DIGITS),
    .WIDTH          (WIDTH)
  ) u_rows (
    .multiplicand   (resolved_multiplicand),
    .negative       (prepared_negative),
    .one            (prepared_one),
    .two            (prepared_two),
    .rows           (digit_rows),
    .last_increment (last_increment)
  );

  // The seed row, the rounding bit of the low frame and the last increment
  // occupy disjoint bits, so they share one row.
  assign seed_row     = (prepared_mode == MODE_DIVY) ? {resolved_seed, 11'b0, resolved_seed} : '0;
  assign rounding_row = WIDTH'(prepared_mode == MODE_MUL || prepared_mode == MODE_DIVQ) << 27;

  assign tree_rows[DIGITS-1:0] = digit_rows;
  assign tree_rows[DIGITS]     = seed_row | rounding_row | last_increment;

  wme_fp_csa_tree #(
    .ROWS  (DIGITS + 1),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (tree_rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // ---------------------------------------------------------------------------
  // Reduced product register
  // ---------------------------------------------------------------------------
  logic [1:0]       reduced_mode;
  logic [WIDTH-1:0] reduced_sum;
  logic [WIDTH-1:0] reduced_carry;
  logic [9:0]       reduced_exponent;
  logic             reduced_sign;
  logic             reduced_nan;
  logic             reduced_infinite;
  logic             reduced_zero;

  always_ff @(posedge clk) begin
    if (enable_delayed) begin
      reduced_mode     <= prepared_mode;
      reduced_sum      <= tree_sum;
      reduced_carry    <= tree_carry;
      reduced_exponent <= prepared_exponent - 10'(prepared_shift);
      reduced_sign     <= prepared_sign;
      reduced_nan      <= prepared_nan;
      reduced_infinite <= prepared_infinite;
      reduced_zero     <= prepared_zero;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: final sums
  // ---------------------------------------------------------------------------

  // The low sum is P + 2^27 for MUL and DIVQ, rounded at the low frame, and
  // the exact product for the divide steps. The high sum adds another 2^27
  // and rounds at the high frame.
  logic [WIDTH-1:0] low_sum;
  logic [53:0]      high_half;
  logic [53:0]      high_carry;
  logic [53:0]      high_sum;

  wme_fp_prefix_add #(
    .WIDTH    (WIDTH)
  ) u_low_adder (
    .x        (reduced_sum),
    .y        (reduced_carry),
    .carry_in (1'b0),
    .sum      (low_sum)
  );

  assign high_half  = reduced_sum[53:0] ^ reduced_carry[53:0] ^ (54'd1 << 27);
  assign high_carry = {(reduced_sum[52:0] & reduced_carry[52:0]) | ((reduced_sum[52:0] | reduced_carry[52:0]) & (53'd1 << 27)), 1'b0};

  wme_fp_prefix_add #(
    .WIDTH    (54)
  ) u_high_adder (
    .x        (high_half),
    .y        (high_carry),
    .carry_in (1'b0),
    .sum      (high_sum)
  );

  // ---------------------------------------------------------------------------
  // Stage 3: rounding for MUL and DIVQ
  // ---------------------------------------------------------------------------
  logic        high_frame;
  logic        low_tie;
  logic        high_tie;
  logic [22:0] fraction;
  logic [9:0]  exponent_high;
  logic [9:0]  exponent_carry;
  logic        overflow_low;
  logic        overflow_high;
  logic        overflow_carry;
  logic        underflow_low;
  logic        underflow_high;
  logic        underflow_carry;
  logic [7:0]  final_exponent;
  logic        overflow;
  logic        underflow;
  logic [31:0] rounded_result;

  // A tie leaves the kept bits all zero after the half-unit addition,
  // and clearing the last kept bit then gives the even neighbor.
  assign high_frame = low_sum[52];
  assign low_tie    = low_sum[27:0] == '0;
  assign high_tie   = high_sum[28:0] == '0;

  always_comb begin
    if (high_frame) begin
      fraction = {high_sum[51:30], high_sum[29] & ~high_tie};
    end else begin
      fraction = {low_sum[50:29], low_sum[28] & ~low_tie};
    end
  end

  // Range checks of the three exponents run beside the adders
  assign exponent_high  = reduced_exponent + 10'd1;
  assign exponent_carry = reduced_exponent + 10'd2;

  assign overflow_low    = ~reduced_exponent[9] & (reduced_exponent[8:0] >= 9'd255);
  assign overflow_high   = ~exponent_high[9] & (exponent_high[8:0] >= 9'd255);
  assign overflow_carry  = ~exponent_carry[9] & (exponent_carry[8:0] >= 9'd255);
  assign underflow_low   = reduced_exponent[9] | (reduced_exponent == '0);
  assign underflow_high  = exponent_high[9] | (exponent_high == '0);
  assign underflow_carry = exponent_carry[9] | (exponent_carry == '0);

  always_comb begin
    if (!high_frame) begin
      final_exponent = reduced_exponent[7:0];
      overflow       = overflow_low;
      underflow      = underflow_low;
    end else if (high_sum[53]) begin
      final_exponent = exponent_carry[7:0];
      overflow       = overflow_carry;
      underflow      = underflow_carry;
    end else begin
      final_exponent = exponent_high[7:0];
      overflow       = overflow_high;
      underflow      = underflow_high;
    end
  end

  always_comb begin
    if (reduced_nan) begin
      rounded_result = FP_QNAN;
    end else if (reduced_infinite | (~reduced_zero & overflow)) begin
      rounded_result = {reduced_sign, 8'hFF, 23'b0};
    end else if (reduced_zero | underflow) begin
      rounded_result = {reduced_sign, 31'b0};
    end else begin
      rounded_result = {reduced_sign, final_exponent, fraction};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: divide step results
  // ---------------------------------------------------------------------------
  logic [1:0]  divisor_class;
  logic        divisor_normal;
  logic [39:0] divt_result;
  logic [39:0] divy_result;

  always_comb begin
    if (reduced_zero) begin
      divisor_class = CLASS_ZERO;
    end else if (reduced_nan) begin
      divisor_class = CLASS_NAN;
    end else if (reduced_infinite) begin
      divisor_class = CLASS_INF;
    end else begin
      divisor_class = CLASS_NORMAL;
    end
  end

  // The 2^47 of t falls outside the 40-bit field, so t is the low product bits
  assign divisor_normal = divisor_class == CLASS_NORMAL;
  assign divt_result    = divisor_normal ? low_sum[39:0] : '0;
  assign divy_result    = {divisor_class, reduced_sign, reduced_exponent[7:0], divisor_normal ? low_sum[60:32] : 29'b0};

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  always_comb begin
    case (reduced_mode)
      MODE_DIVT: product = divt_result;
      MODE_DIVY: product = divy_result;
      default:   product = {8'b0, rounded_result};
    endcase
  end

endmodule
