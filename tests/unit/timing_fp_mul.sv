// -----------------------------------------------------------------------------
// timing_fp_mul.sv
// Register harness for the multiplier timing estimate
// -----------------------------------------------------------------------------
module timing_fp_mul (
  input  logic        clk,
  input  logic        enable,
  input  logic [1:0]  mode,
  input  logic [39:0] a,
  input  logic [39:0] b,
  output logic [39:0] product
);

  logic        operand_enable;
  logic [1:0]  operand_mode;
  logic [39:0] operand_a;
  logic [39:0] operand_b;
  logic [39:0] unit_product;

  always_ff @(posedge clk) begin
    operand_enable <= enable;
    operand_mode   <= mode;
    operand_a      <= a;
    operand_b      <= b;
    product        <= unit_product;
  end

  wme_fp_mul u_unit (
    .clk     (clk),
    .enable  (operand_enable),
    .mode    (operand_mode),
    .a       (operand_a),
    .b       (operand_b),
    .product (unit_product)
  );

endmodule
