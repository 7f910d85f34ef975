// -----------------------------------------------------------------------------
// wme_fp_prefix_add.sv
// Kogge-Stone parallel prefix adder
// -----------------------------------------------------------------------------
module wme_fp_prefix_add #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] generate_level [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry;

  // Bit generate and propagate, carry input folded into bit 0
  assign half_sum              = x ^ y;
  assign propagate_level[0]    = half_sum;
  assign generate_level[0][0]  = (x[0] & y[0]) | (half_sum[0] & carry_in);

  if (WIDTH > 1) begin : g_upper
    assign generate_level[0][WIDTH-1:1] = x[WIDTH-1:1] & y[WIDTH-1:1];
  end

  // Prefix levels
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if (index >= DISTANCE) begin : g_combine
        assign generate_level[level][index]  = generate_level[level-1][index] | (propagate_level[level-1][index] & generate_level[level-1][index-DISTANCE]);
        assign propagate_level[level][index] = propagate_level[level-1][index] & propagate_level[level-1][index-DISTANCE];
      end else begin : g_keep
        assign generate_level[level][index]  = generate_level[level-1][index];
        assign propagate_level[level][index] = propagate_level[level-1][index];
      end
    end
  end

  // Sum
  assign carry[0] = carry_in;

  if (WIDTH > 1) begin : g_carry
    assign carry[WIDTH-1:1] = generate_level[LEVELS][WIDTH-2:0];
  end

  assign sum = half_sum ^ carry;

endmodule
