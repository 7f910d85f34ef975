// -----------------------------------------------------------------------------
// wme_fp_booth_encode.sv
// Radix-4 Booth digits of a signed multiplier
// -----------------------------------------------------------------------------
module wme_fp_booth_encode #(
  parameter int DIGITS = 2
) (
  input  logic [2*DIGITS-1:0] multiplier,
  output logic [DIGITS-1:0]   negative,
  output logic [DIGITS-1:0]   one,
  output logic [DIGITS-1:0]   two
);

  logic [2*DIGITS:0] window;

  assign window = {multiplier, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high   = window[2 * digit + 2];
    assign middle = window[2 * digit + 1];
    assign low    = window[2 * digit];

    assign negative[digit] = high;
    assign one[digit]      = middle ^ low;
    assign two[digit]      = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
