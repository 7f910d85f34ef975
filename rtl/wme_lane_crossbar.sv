// -----------------------------------------------------------------------------
// wme_lane_crossbar.sv
// Operand source select and operand registers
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
  input  logic [31:0] input_a,
  input  logic [31:0] input_b,
  input  logic [39:0] bank_word,
  input  logic [31:0] immediate,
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

  // Operand registers
  always_ff @(posedge clk) begin
    if (load_a) begin
      operand_a <= source_a;
    end
  end

  always_ff @(posedge clk) begin
    if (load_b) begin
      operand_b <= source_b;
    end
  end

endmodule
