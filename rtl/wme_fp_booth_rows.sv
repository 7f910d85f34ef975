// -----------------------------------------------------------------------------
// wme_fp_booth_rows.sv
// Radix-4 Booth partial product rows
// -----------------------------------------------------------------------------
module wme_fp_booth_rows #(
  parameter int MULTIPLICAND = 8,
  parameter int DIGITS       = 2,
  parameter int WIDTH        = 16
) (
  input  logic [MULTIPLICAND-1:0]      multiplicand,
  input  logic [DIGITS-1:0]            negative,
  input  logic [DIGITS-1:0]            one,
  input  logic [DIGITS-1:0]            two,
  output logic [DIGITS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]             last_increment
);

  localparam int PRODUCT = MULTIPLICAND + 1;
  localparam int PLACED  = WIDTH + PRODUCT + 2 * DIGITS + 2;
  localparam int TOP     = PRODUCT + 2 * DIGITS;

  // The sign weights of all rows are folded into ones beside each sign bit.
  // Their sum leaves 2^TOP over, which the last row takes back where it falls
  // inside the width.
  function automatic logic [WIDTH-1:0] top_correction();
    logic [WIDTH-1:0] correction;
    correction = '0;
    if (TOP < WIDTH) begin
      correction = WIDTH'(0) - (WIDTH'(1) << TOP);
    end
    return correction;
  endfunction

  logic [PRODUCT-1:0] single;
  logic [PRODUCT-1:0] double;

  assign single = {1'b0, multiplicand};
  assign double = {multiplicand, 1'b0};

  // Digit rows
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [PRODUCT-1:0] selected;
    logic [PRODUCT-1:0] partial;
    logic [PLACED-1:0]  placed;

    assign selected = ({PRODUCT{one[digit]}} & single) | ({PRODUCT{two[digit]}} & double);
    assign partial  = selected ^ {PRODUCT{negative[digit]}};

    // The increment of a negated row sits in the two free bits below the next row.
    if (digit == 0) begin : g_first
      assign placed = PLACED'({~negative[digit], negative[digit], negative[digit], partial});
    end else begin : g_next
      assign placed = PLACED'({1'b1, ~negative[digit], partial, 1'b0, negative[digit-1]}) << (2 * digit - 2);
    end

    if (digit == DIGITS - 1) begin : g_last
      assign rows[digit] = placed[WIDTH-1:0] | top_correction();
    end else begin : g_inner
      assign rows[digit] = placed[WIDTH-1:0];
    end
  end

  // Increment of the last row
  assign last_increment = WIDTH'({negative[DIGITS-1], {(2 * DIGITS - 2){1'b0}}});

endmodule
