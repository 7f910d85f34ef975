// -----------------------------------------------------------------------------
// timing_fp_add.sv
// Register harness for the adder timing estimate
// -----------------------------------------------------------------------------
module timing_fp_add (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic [31:0] sum
);

  logic        operand_enable;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        operand_subtract;
  logic [31:0] unit_sum;

  always_ff @(posedge clk) begin
    operand_enable   <= enable;
    operand_a        <= a;
    operand_b        <= b;
    operand_subtract <= subtract;
    sum              <= unit_sum;
  end

  wme_fp_add u_unit (
    .clk      (clk),
    .enable   (operand_enable),
    .a        (operand_a),
    .b        (operand_b),
    .subtract (operand_subtract),
    .sum      (unit_sum)
  );

endmodule
