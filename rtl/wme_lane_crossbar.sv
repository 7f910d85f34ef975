// -----------------------------------------------------------------------------
// wme_lane_crossbar.sv
// Operand source select, forwarding and operand registers
// -----------------------------------------------------------------------------
module wme_lane_crossbar
  import wme_pkg::*;
(
  input  logic        clk,
  input  logic        load_a,
  input  logic        load_b,
  input  logic [1:0]  kind_a,
  input  logic [2:0]  kind_b,
  input  logic [39:0] register_a,
  input  logic [39:0] register_b,
  input  logic        write_match_a,
  input  logic        write_match_b,
  input  logic [31:0] input_a,
  input  logic [31:0] input_b,
  input  logic [39:0] bank_word,
  input  logic [31:0] immediate,
  input  logic        select_adder,
  input  logic        select_multiplier,
  input  logic        select_derivative,
  input  logic        select_integrate,
  input  logic [31:0] adder_sum,
  input  logic [39:0] multiplier_product,
  input  logic [31:0] derivative_difference,
  input  logic [31:0] integrate_result,
  output logic [39:0] operand_a,
  output logic [39:0] operand_b
);

  logic [39:0] source_a;
  logic [39:0] source_b;

  // Source A
  always_comb begin
    case (kind_a)
      SRC_REG[1:0]:  source_a = register_a;
      SRC_INA[1:0],
      SRC_INB[1:0]:  source_a = {8'd0, input_a};
      default:       source_a = bank_word;
    endcase
  end

  // Source B, reserved kinds read as +0
  always_comb begin
    case (kind_b)
      SRC_REG:  source_b = register_b;
      SRC_INA,
      SRC_INB:  source_b = {8'd0, input_b};
      SRC_BANK: source_b = bank_word;
      SRC_IMM:  source_b = {8'd0, immediate};
      default:  source_b = 40'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Forwarding select
  // ---------------------------------------------------------------------------
  // A register written at the edge that loads the operand is taken straight
  // from the unit that produces it. Every select term is decoded from
  // registers, and the load enables become clock gates in synthesis, so each
  // unit output passes a single AND-OR level to the operand register.
  logic       forward_a;
  logic       forward_b;
  logic [4:0] take_a;
  logic [4:0] take_b;

  assign forward_a = (kind_a == SRC_REG[1:0]) & write_match_a;
  assign forward_b = (kind_b == SRC_REG) & write_match_b;

  assign take_a = {~forward_a,
                   forward_a & select_adder,
                   forward_a & select_multiplier,
                   forward_a & select_derivative,
                   forward_a & select_integrate};
  assign take_b = {~forward_b,
                   forward_b & select_adder,
                   forward_b & select_multiplier,
                   forward_b & select_derivative,
                   forward_b & select_integrate};

  // ---------------------------------------------------------------------------
  // Operand registers, T + 1
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (load_a) begin
      operand_a <= ({40{take_a[4]}} & source_a)
                 | ({40{take_a[3]}} & {8'd0, adder_sum})
                 | ({40{take_a[2]}} & multiplier_product)
                 | ({40{take_a[1]}} & {8'd0, derivative_difference})
                 | ({40{take_a[0]}} & {8'd0, integrate_result});
    end
  end

  always_ff @(posedge clk) begin
    if (load_b) begin
      operand_b <= ({40{take_b[4]}} & source_b)
                 | ({40{take_b[3]}} & {8'd0, adder_sum})
                 | ({40{take_b[2]}} & multiplier_product)
                 | ({40{take_b[1]}} & {8'd0, derivative_difference})
                 | ({40{take_b[0]}} & {8'd0, integrate_result});
    end
  end

endmodule
