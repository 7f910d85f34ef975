// -----------------------------------------------------------------------------
// wme_fp_add.sv
// Three-stage FP32 adder
// -----------------------------------------------------------------------------
module wme_fp_add (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic [31:0] sum
);

  import wme_pkg::*;

  // ---------------------------------------------------------------------------
  // Stage 1: operand order and alignment
  // ---------------------------------------------------------------------------
  logic        a_sign;
  logic        b_sign;
  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic        a_infinite;
  logic        b_infinite;

  assign a_sign     = a[31];
  assign b_sign     = b[31] ^ subtract;
  assign a_zero     = a[30:23] == 8'h00;
  assign b_zero     = b[30:23] == 8'h00;
  assign a_nan      = (a[30:23] == 8'hFF) & (a[22:0] != '0);
  assign b_nan      = (b[30:23] == 8'hFF) & (b[22:0] != '0);
  assign a_infinite = (a[30:23] == 8'hFF) & (a[22:0] == '0);
  assign b_infinite = (b[30:23] == 8'hFF) & (b[22:0] == '0);

  // Larger magnitude first
  logic        swap;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [7:0]  difference;
  logic [7:0]  large_exponent;
  logic        large_sign;
  logic [23:0] large_significand;
  logic [23:0] small_significand;

  assign swap          = b[30:0] > a[30:0];
  assign difference_ab = a[30:23] - b[30:23];
  assign difference_ba = b[30:23] - a[30:23];

  // Subnormal operands enter as zero significands
  always_comb begin
    if (swap) begin
      difference        = difference_ba;
      large_exponent    = b[30:23];
      large_sign        = b_sign;
      large_significand = b_zero ? '0 : {1'b1, b[22:0]};
      small_significand = a_zero ? '0 : {1'b1, a[22:0]};
    end else begin
      difference        = difference_ab;
      large_exponent    = a[30:23];
      large_sign        = a_sign;
      large_significand = a_zero ? '0 : {1'b1, a[22:0]};
      small_significand = b_zero ? '0 : {1'b1, b[22:0]};
    end
  end

  // Alignment with guard and round bits
  logic [4:0]  shift;
  logic [26:0] shifted;

  assign shift   = (difference > 8'd27) ? 5'd27 : difference[4:0];
  assign shifted = {small_significand, 3'b0} >> shift;

  // The sticky bit is taken beside the compare and the shifter. A significand
  // bit k ends below the round bit when the difference is at least k + 4.
  logic [23:0] sticky_mask_ab;
  logic [23:0] sticky_mask_ba;
  logic        sticky_ab;
  logic        sticky_ba;
  logic        sticky;

  for (genvar position = 0; position < 24; position++) begin : g_sticky
    assign sticky_mask_ab[position] = difference_ab >= 8'(position + 4);
    assign sticky_mask_ba[position] = difference_ba >= 8'(position + 4);
  end

  assign sticky_ab = ~b_zero & ((sticky_mask_ab & {1'b1, b[22:0]}) != '0);
  assign sticky_ba = ~a_zero & ((sticky_mask_ba & {1'b1, a[22:0]}) != '0);
  assign sticky    = swap ? sticky_ba : sticky_ab;

  // The small operand is inverted here for an effective subtraction
  logic        effective_subtract;
  logic [26:0] aligned;
  logic [26:0] addend;

  assign effective_subtract = a_sign ^ b_sign;
  assign aligned            = {shifted[26:1], shifted[0] | sticky};
  assign addend             = effective_subtract ? ~aligned : aligned;

  // Special operands
  logic special_nan;
  logic special_infinite;

  assign special_nan      = a_nan | b_nan | (a_infinite & b_infinite & effective_subtract);
  assign special_infinite = a_infinite | b_infinite;

  // ---------------------------------------------------------------------------
  // Aligned operand register
  // ---------------------------------------------------------------------------
  logic        enable_delayed;
  logic [23:0] aligned_large;
  logic [26:0] aligned_small;
  logic        aligned_subtract;
  logic [7:0]  aligned_exponent;
  logic        aligned_sign;
  logic        aligned_zero_sign;
  logic        aligned_nan;
  logic        aligned_infinite;

  always_ff @(posedge clk) begin
    enable_delayed <= enable;
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      aligned_large     <= large_significand;
      aligned_small     <= addend;
      aligned_subtract  <= effective_subtract;
      aligned_exponent  <= large_exponent;
      aligned_sign      <= large_sign;
      aligned_zero_sign <= a_sign & b_sign;
      aligned_nan       <= special_nan;
      aligned_infinite  <= special_infinite;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: significand sum and leading zeros
  // ---------------------------------------------------------------------------
  logic [27:0] significand_sum;
  logic [4:0]  leading_zeros;
  logic        exact_zero;

  // The larger magnitude comes first, so the sum is never negative
  wme_fp_prefix_add #(
    .WIDTH    (28)
  ) u_significand_adder (
    .x        ({1'b0, aligned_large, 3'b0}),
    .y        ({aligned_subtract, aligned_small}),
    .carry_in (aligned_subtract),
    .sum      (significand_sum)
  );

  wme_fp_leading_zeros u_leading_zeros (
    .value ({significand_sum, 4'b0}),
    .count (leading_zeros),
    .zero  (exact_zero)
  );

  // ---------------------------------------------------------------------------
  // Sum register
  // ---------------------------------------------------------------------------
  logic [27:0] summed_value;
  logic [4:0]  summed_leading_zeros;
  logic        summed_zero;
  logic [7:0]  summed_exponent;
  logic        summed_sign;
  logic        summed_zero_sign;
  logic        summed_nan;
  logic        summed_infinite;

  always_ff @(posedge clk) begin
    if (enable_delayed) begin
      summed_value         <= significand_sum;
      summed_leading_zeros <= leading_zeros;
      summed_zero          <= exact_zero;
      summed_exponent      <= aligned_exponent;
      summed_sign          <= aligned_sign;
      summed_zero_sign     <= aligned_zero_sign;
      summed_nan           <= aligned_nan;
      summed_infinite      <= aligned_infinite;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: normalization and rounding
  // ---------------------------------------------------------------------------
  logic [27:0] level16;
  logic [27:0] level8;
  logic [27:0] level4;
  logic [27:0] level2;
  logic [26:0] normalized;

  assign level16    = summed_leading_zeros[4] ? {summed_value[11:0], 16'b0} : summed_value;
  assign level8     = summed_leading_zeros[3] ? {level16[19:0], 8'b0} : level16;
  assign level4     = summed_leading_zeros[2] ? {level8[23:0], 4'b0} : level8;
  assign level2     = summed_leading_zeros[1] ? {level4[25:0], 2'b0} : level4;
  assign normalized = summed_leading_zeros[0] ? {level2[25:0], 1'b0} : level2[26:0];

  // The increment runs beside the round decision, which only selects
  logic        round_up;
  logic [23:0] incremented;
  logic [23:0] rounded;

  assign round_up = normalized[3] & ((normalized[2:0] != '0) | normalized[4]);

  wme_fp_prefix_add #(
    .WIDTH    (24)
  ) u_rounding_adder (
    .x        ({1'b0, normalized[26:4]}),
    .y        (24'b0),
    .carry_in (1'b1),
    .sum      (incremented)
  );

  assign rounded = round_up ? incremented : {1'b0, normalized[26:4]};

  // Exponent and range checks with and without the rounding carry
  logic [9:0] exponent_plain;
  logic [9:0] exponent_carry;
  logic       overflow_plain;
  logic       overflow_carry;
  logic       underflow_plain;
  logic       underflow_carry;
  logic [7:0] exponent;
  logic       overflow;
  logic       underflow;

  assign exponent_plain  = 10'(summed_exponent) + 10'd1 - 10'(summed_leading_zeros);
  assign exponent_carry  = 10'(summed_exponent) + 10'd2 - 10'(summed_leading_zeros);
  assign overflow_plain  = ~exponent_plain[9] & (exponent_plain[8:0] >= 9'd255);
  assign overflow_carry  = ~exponent_carry[9] & (exponent_carry[8:0] >= 9'd255);
  assign underflow_plain = exponent_plain[9] | (exponent_plain == '0);
  assign underflow_carry = exponent_carry[9] | (exponent_carry == '0);

  assign exponent  = rounded[23] ? exponent_carry[7:0] : exponent_plain[7:0];
  assign overflow  = rounded[23] ? overflow_carry : overflow_plain;
  assign underflow = rounded[23] ? underflow_carry : underflow_plain;

  always_comb begin
    if (summed_nan) begin
      sum = FP_QNAN;
    end else if (summed_infinite | overflow) begin
      sum = {summed_sign, 8'hFF, 23'b0};
    end else if (summed_zero) begin
      sum = {summed_zero_sign, 31'b0};
    end else if (underflow) begin
      sum = {summed_sign, 31'b0};
    end else begin
      sum = {summed_sign, exponent, rounded[22:0]};
    end
  end

endmodule
