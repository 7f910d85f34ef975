// -----------------------------------------------------------------------------
// wme_carry_network.sv
// Integrate and derivative carry network across lanes
// -----------------------------------------------------------------------------
module wme_carry_network (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue_valid,
  input  logic         issue_deriv,
  input  logic [1:0]   issue_ctx,
  input  logic         issue_first,
  input  logic [255:0] carry_out,
  input  logic [7:0]   carry_out_code,
  output logic [267:0] carry_in,
  output logic [7:0]   carry_in_code,
  output logic         saturated
);

  // ---------------------------------------------------------------------------
  // Issue field delay to T + 2
  // ---------------------------------------------------------------------------
  logic [2:0] delay_valid;
  logic [2:0] delay_deriv;
  logic [1:0] delay_ctx   [3];
  logic [2:0] delay_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_deriv <= {delay_deriv[1:0], issue_deriv};
    delay_first <= {delay_first[1:0], issue_first};
    delay_ctx[0] <= issue_ctx;
    delay_ctx[1] <= delay_ctx[0];
    delay_ctx[2] <= delay_ctx[1];
  end

  // ---------------------------------------------------------------------------
  // Stage 1 fields, T + 3
  // ---------------------------------------------------------------------------
  logic       carry_valid;
  logic       carry_deriv;
  logic [1:0] carry_ctx;
  logic       carry_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else begin
      carry_valid <= delay_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    carry_deriv <= delay_deriv[2];
    carry_ctx   <= delay_ctx[2];
    carry_first <= delay_first[2];
  end

  // ---------------------------------------------------------------------------
  // Context state
  // ---------------------------------------------------------------------------
  // The state is not reset. An integrate on the first block of a record starts
  // from a zero sum and code, and a derivative on the first block uses its own
  // operand, so no state from before the record is used.
  logic [63:0] context_sum      [4];
  logic [1:0]  context_code     [4];
  logic [31:0] context_previous [4];
  logic [63:0] base;
  logic [1:0]  base_code;

  // ---------------------------------------------------------------------------
  // Columns
  // ---------------------------------------------------------------------------
  logic [66:0] west_sum;
  logic [1:0]  west_code;
  logic [66:0] east_sum;
  logic [1:0]  east_code;

  wme_carry_column u_west (
    .clk           (clk),
    .operand_deriv (delay_deriv[2]),
    .operand_low   (carry_out[63:0]),
    .operand_high  (carry_out[127:64]),
    .code_low      (carry_out_code[1:0]),
    .code_high     (carry_out_code[3:2]),
    .column_sum    (west_sum),
    .column_code   (west_code),
    .carry_deriv   (carry_deriv),
    .carry_first   (carry_first),
    .base          (base),
    .partial_in    (67'd0),
    .code_in       (base_code),
    .previous_in   (base[31:0]),
    .carry_in_low  (carry_in[66:0]),
    .carry_in_high (carry_in[133:67]),
    .code_in_low   (carry_in_code[1:0]),
    .code_in_high  (carry_in_code[3:2])
  );

  wme_carry_column u_east (
    .clk           (clk),
    .operand_deriv (delay_deriv[2]),
    .operand_low   (carry_out[191:128]),
    .operand_high  (carry_out[255:192]),
    .code_low      (carry_out_code[5:4]),
    .code_high     (carry_out_code[7:6]),
    .column_sum    (east_sum),
    .column_code   (east_code),
    .carry_deriv   (carry_deriv),
    .carry_first   (1'b0),
    .base          (base),
    .partial_in    (west_sum),
    .code_in       (base_code | west_code),
    .previous_in   (west_sum[31:0]),
    .carry_in_low  (carry_in[200:134]),
    .carry_in_high (carry_in[267:201]),
    .code_in_low   (carry_in_code[5:4]),
    .code_in_high  (carry_in_code[7:6])
  );

  // ---------------------------------------------------------------------------
  // Block carry C(k+1)
  // ---------------------------------------------------------------------------
  logic [66:0] base_wide;
  logic [66:0] save_sum;
  logic [66:0] save_carry;
  logic [66:0] block_sum;
  logic        block_overflow;
  logic [63:0] block_saturated;
  logic [1:0]  block_code;

  // Carry-save step, so the loop holds a single carry chain
  assign base_wide       = {{3{base[63]}}, base};
  assign save_sum        = base_wide ^ west_sum ^ east_sum;
  assign save_carry      = {(base_wide[65:0] & west_sum[65:0]) | (base_wide[65:0] & east_sum[65:0]) | (west_sum[65:0] & east_sum[65:0]), 1'b0};
  assign block_sum       = save_sum + save_carry;
  assign block_overflow  = (block_sum[66:63] != 4'b0000) & (block_sum[66:63] != 4'b1111);
  assign block_saturated = block_overflow ? {block_sum[66], {63{~block_sum[66]}}} : block_sum[63:0];
  assign block_code      = base_code | west_code | east_code;

  always_ff @(posedge clk) begin
    if (carry_valid && !carry_deriv) begin
      context_sum[carry_ctx]  <= block_saturated;
      context_code[carry_ctx] <= block_code;
    end
    if (carry_valid && carry_deriv) begin
      context_previous[carry_ctx] <= east_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= carry_valid & ~carry_deriv & block_overflow;
    end
  end

  // ---------------------------------------------------------------------------
  // Base of the next operation
  // ---------------------------------------------------------------------------
  // The base register is loaded for the operation that enters stage 2 next.
  // The result of the current operation is forwarded when both work on one
  // context, so the C(k) loop holds the adder and saturation and no context
  // selection.
  logic        same_context;
  logic        forward_sum;
  logic        forward_previous;
  logic [63:0] next_sum;
  logic [1:0]  next_code;
  logic [31:0] next_previous;

  assign same_context     = delay_ctx[2] == carry_ctx;
  assign forward_sum      = carry_valid & ~carry_deriv & same_context;
  assign forward_previous = carry_valid & carry_deriv & same_context;
  assign next_sum         = forward_sum ? block_saturated : context_sum[delay_ctx[2]];
  assign next_code        = forward_sum ? block_code : context_code[delay_ctx[2]];
  assign next_previous    = forward_previous ? east_sum[31:0] : context_previous[delay_ctx[2]];

  always_ff @(posedge clk) begin
    if (delay_deriv[2]) begin
      base <= {32'd0, next_previous};
    end else if (delay_first[2]) begin
      base <= '0;
    end else begin
      base <= next_sum;
    end
    base_code <= delay_first[2] ? 2'd0 : next_code;
  end

endmodule
