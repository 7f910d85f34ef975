// -----------------------------------------------------------------------------
// wme_lane_float_to_fixed.sv
// FP32 to scaled 64-bit fixed point
// -----------------------------------------------------------------------------
module wme_lane_float_to_fixed
  import wme_pkg::*;
(
  input  logic [31:0] value,
  input  logic [8:0]  bias,
  output logic [63:0] fixed,
  output logic [1:0]  code,
  output logic        saturated
);

  logic              negative;
  logic [7:0]        exponent;
  logic [22:0]       fraction;
  logic              nonfinite;
  logic              zero;
  logic signed [9:0] shift;
  logic              underflow;
  logic              minimum;

  assign negative  = value[31];
  assign exponent  = value[30:23];
  assign fraction  = value[22:0];
  assign nonfinite = &exponent;
  assign zero      = ~|exponent;

  // Right shift that places the binary point
  // The shift is 190 - e - s, and bit 0 of the window is the guard bit.
  // Shifts of 66 or more round to zero by themselves.
  assign shift     = signed'({1'b0, bias}) - signed'({2'd0, exponent});
  assign underflow = ~shift[9] & (|shift[8:7]);
  assign minimum   = negative & ~|fraction;
  assign saturated = ~nonfinite & ~zero & (shift[9] | ((shift == 10'sd0) & ~minimum));

  logic [64:0] shifted;
  logic [63:0] truncated;
  logic        guard;

  assign shifted   = {1'b1, fraction, 41'd0} >> shift[6:0];
  assign truncated = shifted[64:1];
  assign guard     = shifted[0];

  // Sticky bit from the shift amount
  // Significand bit j falls below the guard bit when the shift is at least
  // 42 + j, which is decoded beside the shifter instead of after it.
  logic [22:0] below_guard;
  logic        sticky;

  for (genvar bit_index = 0; bit_index < 23; bit_index++) begin : g_sticky
    assign below_guard[bit_index] = shift[6:0] >= 7'(42 + bit_index);
  end

  assign sticky = |(fraction & below_guard);

  // Round and negate with one incrementer
  // -(q + r) equals ~q + (1 - r), so the sign folds into the carry input.
  logic round_up;
  logic [63:0] rounded;

  assign round_up = guard & (sticky | truncated[0]);
  assign rounded  = (truncated ^ {64{negative}}) + {63'd0, negative ^ round_up};

  // Select
  always_comb begin
    if (nonfinite | zero | underflow) begin
      fixed = 64'd0;
    end else if (saturated) begin
      fixed = {negative, {63{~negative}}};
    end else begin
      fixed = rounded;
    end
  end

  always_comb begin
    if (~nonfinite) begin
      code = NF_NONE;
    end else if (|fraction) begin
      code = NF_NAN;
    end else if (negative) begin
      code = NF_NINF;
    end else begin
      code = NF_PINF;
    end
  end

endmodule
