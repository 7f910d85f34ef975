// -----------------------------------------------------------------------------
// wme_recip_seed.sv
// Piecewise linear reciprocal seed as carry-select blocks
// -----------------------------------------------------------------------------
module wme_recip_seed (
  input  logic [22:6] fraction,
  output logic [24:0] seed_plain,
  output logic [24:0] seed_incremented,
  output logic [3:0]  block_generate,
  output logic [3:0]  block_propagate,
  output logic        carry_in
);

  localparam int SEGMENTS = 128;
  localparam int WIDTH    = 35;

  // Segment tables
  // The slope product is formed as C1 * (-d - 1), so the base entry holds
  // C0 * 2^10 + 1023 + C1. One carry-save sum then gives C0 * 2^10 + 1023 -
  // C1 * d, and its top bits are C0 - floor(C1 * d / 2^10).
  function automatic logic [SEGMENTS-1:0][WIDTH-1:0] base_table();
    logic [SEGMENTS-1:0][WIDTH-1:0] entries;
    longint                         base;
    longint                         next;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      base             = (longint'(1) << 31) / (128 + longint'(segment));
      next             = (longint'(1) << 31) / (129 + longint'(segment));
      entries[segment] = WIDTH'((base << 10) + 1023 + base - next);
    end
    return entries;
  endfunction

  function automatic logic [SEGMENTS-1:0][16:0] slope_table();
    logic [SEGMENTS-1:0][16:0] entries;
    longint                    base;
    longint                    next;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      base             = (longint'(1) << 31) / (128 + longint'(segment));
      next             = (longint'(1) << 31) / (129 + longint'(segment));
      entries[segment] = 17'(base - next);
    end
    return entries;
  endfunction

  localparam logic [SEGMENTS-1:0][WIDTH-1:0] BASE  = base_table();
  localparam logic [SEGMENTS-1:0][16:0]      SLOPE = slope_table();

  logic [6:0]             segment;
  logic [9:0]             offset;
  logic [16:0]            slope;
  logic [5:0]             digit_negative;
  logic [5:0]             digit_one;
  logic [5:0]             digit_two;
  logic [5:0][WIDTH-1:0]  digit_rows;
  logic [WIDTH-1:0]       last_increment;
  logic [7:0][WIDTH-1:0]  rows;
  logic [WIDTH-1:0]       sum;
  logic [WIDTH-1:0]       carry;
  logic [10:0]            low_total;

  assign segment = fraction[22:16];
  assign offset  = fraction[15:6];
  assign slope   = SLOPE[segment];

  // Interpolation rows, Booth digits of -d - 1 as a 12-bit signed value
  wme_fp_booth_encode #(
    .DIGITS     (6)
  ) u_encode (
    .multiplier ({2'b11, ~offset}),
    .negative   (digit_negative),
    .one        (digit_one),
    .two        (digit_two)
  );

  wme_fp_booth_rows #(
    .MULTIPLICAND   (17),
    .DIGITS         (6),
    .WIDTH          (WIDTH)
  ) u_rows (
    .multiplicand   (slope),
    .negative       (digit_negative),
    .one            (digit_one),
    .two            (digit_two),
    .rows           (digit_rows),
    .last_increment (last_increment)
  );

  assign rows[0]   = BASE[segment];
  assign rows[6:1] = digit_rows;
  assign rows[7]   = last_increment;

  wme_fp_csa_tree #(
    .ROWS  (8),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  // Seed blocks
  // The seed is split into five blocks of five bits, each added for both
  // values of its carry in. The block carries are resolved with the seed's
  // first use, one stage later, and only the carry out of the ten bits below
  // the seed is resolved here.
  wme_fp_prefix_add #(
    .WIDTH    (11)
  ) u_low_adder (
    .x        ({1'b0, sum[9:0]}),
    .y        ({1'b0, carry[9:0]}),
    .carry_in (1'b0),
    .sum      (low_total)
  );

  assign carry_in = low_total[10];

  // The top block's carry out falls outside the seed
  for (genvar block = 0; block < 5; block++) begin : g_block
    localparam int LOW  = 10 + 5 * block;
    localparam int SIZE = (block < 4) ? 6 : 5;

    logic [SIZE-1:0] plain;
    logic [SIZE-1:0] incremented;

    wme_fp_prefix_add #(
      .WIDTH    (SIZE)
    ) u_plain (
      .x        (SIZE'(sum[LOW+4:LOW])),
      .y        (SIZE'(carry[LOW+4:LOW])),
      .carry_in (1'b0),
      .sum      (plain)
    );

    wme_fp_prefix_add #(
      .WIDTH    (SIZE)
    ) u_incremented (
      .x        (SIZE'(sum[LOW+4:LOW])),
      .y        (SIZE'(carry[LOW+4:LOW])),
      .carry_in (1'b1),
      .sum      (incremented)
    );

    assign seed_plain[5*block+4:5*block]       = plain[4:0];
    assign seed_incremented[5*block+4:5*block] = incremented[4:0];

    if (block < 4) begin : g_carry
      assign block_generate[block]  = plain[5];
      assign block_propagate[block] = incremented[5];
    end
  end

endmodule
