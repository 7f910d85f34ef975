// -----------------------------------------------------------------------------
// wme_lane_int_to_float.sv
// Exact int16 to FP32 sample conversion
// -----------------------------------------------------------------------------
module wme_lane_int_to_float (
  input  logic [15:0] sample,
  output logic [31:8] value
);

  logic        negative;
  logic [15:0] magnitude;
  logic [3:0]  count;
  logic        zero;
  logic [14:0] normalized;
  logic [7:0]  exponent;

  assign negative  = sample[15];
  assign magnitude = negative ? 16'(16'd0 - sample) : sample;

  wme_lane_lzc #(
    .COUNT_WIDTH (4)
  ) u_count (
    .value (magnitude),
    .count (count),
    .zero  (zero)
  );

  // Normalize and pack, dropping the leading one
  // Bits 7:0 of the FP32 value are always zero and are left out.
  assign normalized = 15'(magnitude << count);
  assign exponent   = 8'd142 - {4'd0, count};
  assign value      = zero ? 24'd0 : {negative, exponent, normalized};

endmodule
