// -----------------------------------------------------------------------------
// wme_lane_fixed_to_float.sv
// Three-stage 64-bit fixed point to FP32
// -----------------------------------------------------------------------------
module wme_lane_fixed_to_float
  import wme_pkg::*;
(
  input  logic        clk,
  input  logic        count_load,
  input  logic        shift_load,
  input  logic [63:0] fixed,
  input  logic [1:0]  code,
  input  logic [8:0]  bias,
  output logic [31:0] value
);

  // ---------------------------------------------------------------------------
  // Stage 1: magnitude and leading zeros
  // ---------------------------------------------------------------------------
  // Leading zeros are counted on the ones' complement, beside the negation
  // instead of after it. The count is one too large only where the magnitude
  // is a power of two. That value leaves the shift through bit 64 and has an
  // all-zero fraction.
  logic        negative;
  logic [63:0] ones;
  logic [5:0]  count;
  logic        ones_zero;

  assign negative = fixed[63];
  assign ones     = fixed ^ {64{negative}};

  wme_lane_lzc #(
    .COUNT_WIDTH (6)
  ) u_count (
    .value (ones),
    .count (count),
    .zero  (ones_zero)
  );

  logic [63:0] magnitude_q;
  logic [5:0]  count_q;
  logic        zero_q;
  logic        negative_q;
  logic [1:0]  code_q;
  logic [8:0]  exponent_q;

  // Biased exponent 190 - s - count before rounding, 0 to 318
  always_ff @(posedge clk) begin
    if (count_load) begin
      magnitude_q <= ones + {63'd0, negative};
      count_q     <= count;
      zero_q      <= ones_zero & ~negative;
      negative_q  <= negative;
      code_q      <= code;
      exponent_q  <= bias - {3'd0, count};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: normalize and sticky bit
  // ---------------------------------------------------------------------------
  // Bit 63 of the shift is the leading one, and bits 38:0 lie below the
  // guard bit, where the sticky bit is formed from the count instead.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [64:0] shifted;
  /* verilator lint_on UNUSEDSIGNAL */

  assign shifted = {1'b0, magnitude_q} << count_q;

  // Sticky bit from the count
  // Magnitude bit j falls below the guard bit when the count is at most
  // 38 - j, and a power of two keeps its only set bit above it.
  logic [38:0] below_guard;
  logic        sticky;

  for (genvar bit_index = 0; bit_index < 39; bit_index++) begin : g_sticky
    assign below_guard[bit_index] = count_q <= 6'(38 - bit_index);
  end

  assign sticky = |(magnitude_q[38:0] & below_guard);

  // Fraction, round bit and guard bit, bits 62:39 of the shift
  logic [23:0] fraction_q;
  logic        power_q;
  logic        sticky_q;
  logic        shift_zero_q;
  logic        shift_negative_q;
  logic [1:0]  shift_code_q;
  logic [8:0]  shift_exponent_q;

  always_ff @(posedge clk) begin
    if (shift_load) begin
      fraction_q       <= shifted[62:39];
      power_q          <= shifted[64];
      sticky_q         <= sticky;
      shift_zero_q     <= zero_q;
      shift_negative_q <= negative_q;
      shift_code_q     <= code_q;
      shift_exponent_q <= exponent_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: round and pack
  // ---------------------------------------------------------------------------
  logic        guard;
  logic        round_up;
  logic [23:0] rounded;
  logic        carry;
  logic        increment;
  logic [7:0]  packed_exponent;
  logic        overflow;
  logic        underflow;

  // A carry out of the fraction doubles the significand
  assign guard    = fraction_q[0];
  assign round_up = guard & (sticky_q | fraction_q[1]);
  assign rounded  = {1'b0, fraction_q[23:1]} + {23'd0, round_up};
  assign carry    = rounded[23];

  assign increment       = carry | power_q;
  assign packed_exponent = shift_exponent_q[7:0] + {7'd0, increment};
  assign overflow        = increment ? (shift_exponent_q >= 9'd254) : (shift_exponent_q >= 9'd255);
  assign underflow       = ~increment & (shift_exponent_q == 9'd0);

  always_comb begin
    if (shift_code_q == NF_NAN) begin
      value = FP_QNAN;
    end else if (shift_code_q == NF_PINF) begin
      value = 32'h7F80_0000;
    end else if (shift_code_q == NF_NINF) begin
      value = 32'hFF80_0000;
    end else if (shift_zero_q) begin
      value = 32'd0;
    end else if (underflow) begin
      value = {shift_negative_q, 31'd0};
    end else if (overflow) begin
      value = {shift_negative_q, 8'hFF, 23'd0};
    end else begin
      value = {shift_negative_q, packed_exponent, rounded[22:0]};
    end
  end

endmodule
