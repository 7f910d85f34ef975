// -----------------------------------------------------------------------------
// wme_carry_column.sv
// Carry arithmetic for one column of two lanes
// -----------------------------------------------------------------------------
module wme_carry_column (
  input  logic        clk,

  // Stage 1, lane operands at T + 2
  input  logic        operand_deriv,
  input  logic [63:0] operand_low,
  input  logic [63:0] operand_high,
  input  logic [1:0]  code_low,
  input  logic [1:0]  code_high,
  output logic [66:0] column_sum,
  output logic [1:0]  column_code,

  // Stage 2, context base at T + 3
  input  logic        carry_deriv,
  input  logic        carry_first,
  input  logic [63:0] base,
  input  logic [66:0] partial_in,
  input  logic [1:0]  code_in,
  input  logic [31:0] previous_in,
  output logic [66:0] carry_in_low,
  output logic [66:0] carry_in_high,
  output logic [1:0]  code_in_low,
  output logic [1:0]  code_in_high
);

  // ---------------------------------------------------------------------------
  // Stage 1
  // ---------------------------------------------------------------------------
  // For a derivative the column sum carries the upper lane's operand, which is
  // the previous sample of the lane to the east.
  logic [66:0] operand_low_wide;
  logic [66:0] operand_high_wide;
  logic [66:0] pair_sum;
  logic [63:0] low_operand;
  logic [1:0]  low_code;

  assign operand_low_wide  = {{3{operand_low[63]}}, operand_low};
  assign operand_high_wide = {{3{operand_high[63]}}, operand_high};
  assign pair_sum          = operand_low_wide + operand_high_wide;

  always_ff @(posedge clk) begin
    low_operand <= operand_low;
    low_code    <= code_low;
    column_sum  <= operand_deriv ? {35'd0, operand_high[31:0]} : pair_sum;
    column_code <= code_low | code_high;
  end

  // ---------------------------------------------------------------------------
  // Stage 2
  // ---------------------------------------------------------------------------
  logic [66:0] base_wide;
  logic [66:0] low_operand_wide;
  logic [66:0] low_sum;
  logic [66:0] save_sum;
  logic [66:0] save_carry;
  logic [66:0] high_sum;
  logic [31:0] low_previous;

  assign base_wide        = {{3{base[63]}}, base};
  assign low_operand_wide = {{3{low_operand[63]}}, low_operand};
  assign low_sum          = base_wide + partial_in;

  // Carry-save step, so the upper lane has a single carry chain
  assign save_sum   = base_wide ^ partial_in ^ low_operand_wide;
  assign save_carry = {(base_wide[65:0] & partial_in[65:0]) | (base_wide[65:0] & low_operand_wide[65:0]) | (partial_in[65:0] & low_operand_wide[65:0]), 1'b0};
  assign high_sum   = save_sum + save_carry;

  // In the first block of a record the lower lane is its own previous sample
  assign low_previous = carry_first ? low_operand[31:0] : previous_in;

  always_ff @(posedge clk) begin
    carry_in_low  <= carry_deriv ? {35'd0, low_previous} : low_sum;
    carry_in_high <= carry_deriv ? {35'd0, low_operand[31:0]} : high_sum;
    code_in_low   <= carry_deriv ? 2'd0 : code_in;
    code_in_high  <= carry_deriv ? 2'd0 : (code_in | low_code);
  end

endmodule
