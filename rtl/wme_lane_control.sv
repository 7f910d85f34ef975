// -----------------------------------------------------------------------------
// wme_lane_control.sv
// Micro-operation decode and control delay line
// -----------------------------------------------------------------------------
module wme_lane_control
  import wme_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  // Micro-operation in the lane input register
  input  logic       uop_valid,
  input  logic [3:0] opcode,
  input  logic [1:0] destination_kind,
  input  logic [4:0] destination_index,
  input  logic [1:0] bank,
  input  logic [7:0] address,
  input  logic       last,
  input  logic [7:0] scale,

  // Operand registers
  output logic       load_a,
  output logic       load_b,

  // Adder and multiplier
  output logic       adder_enable,
  output logic       adder_subtract,
  output logic       multiplier_enable,
  output logic [1:0] multiplier_mode,

  // Carry path
  output logic       carry_load,
  output logic       convert_enable,
  output logic [8:0] convert_bias,
  output logic [5:3] carry_advance,
  output logic       sum_load,
  output logic       derivative_enable,
  output logic       count_load,
  output logic [8:0] count_bias,
  output logic       shift_load,

  // Write-back
  output logic       select_adder,
  output logic       select_multiplier,
  output logic       select_derivative,
  output logic       select_integrate,
  output logic [1:0] writeback_kind,
  output logic [4:0] writeback_index,
  output logic [1:0] writeback_bank,
  output logic [7:0] writeback_address,
  output logic       writeback_last
);

  // ---------------------------------------------------------------------------
  // Decode at the input register
  // ---------------------------------------------------------------------------
  logic       adder_operation;
  logic       multiplier_operation;
  logic       integrate_operation;
  logic       derivative_operation;
  logic       has_destination;
  logic       active;
  logic [1:0] mode;

  assign adder_operation      = (opcode == OP_ADD) || (opcode == OP_SUB);
  assign multiplier_operation = (opcode >= OP_MUL) && (opcode <= OP_DIVQ);
  assign integrate_operation  = opcode == OP_INTEG;
  assign derivative_operation = opcode == OP_DERIV;
  assign has_destination      = destination_kind != DST_NONE;

  // An adder or multiplier operation without a destination has no visible
  // effect and is dropped here. A carry operation always runs, because the
  // carry network needs its operand.
  assign active = uop_valid & (((adder_operation | multiplier_operation) & has_destination)
                             | integrate_operation
                             | derivative_operation);
  assign load_a = active & (opcode != OP_DIVT);
  assign load_b = active & (adder_operation | multiplier_operation);

  always_comb begin
    case (opcode)
      OP_DIVT: mode = 2'd1;
      OP_DIVY: mode = 2'd2;
      OP_DIVQ: mode = 2'd3;
      default: mode = 2'd0;
    endcase
  end

  // Scale bias 190 - s, shared by both fixed-point conversions (63 to 318)
  logic [8:0] bias;

  assign bias = 9'd190 - {scale[7], scale};

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------
  // Stage k holds a micro-operation between edges T + k and T + k + 1, and its
  // result is written at the edge that ends stage L. Adder and multiplier
  // operations reach stage 3, derivatives stage 7 and integrates stage 8. The
  // unit flags are qualified by valid, so they drive enables directly.
  logic [3:1]      stage_adder;
  logic [3:1]      stage_multiplier;
  logic [8:1]      stage_integrate;
  logic [7:1]      stage_derivative;
  logic            stage_subtract;
  logic [1:0]      stage_mode;
  logic [8:1][1:0] stage_kind;
  logic [8:1][4:0] stage_index;
  logic [8:1][1:0] stage_bank;
  logic [8:1][7:0] stage_address;
  logic [8:1]      stage_last;
  logic [6:1][8:0] stage_bias;
  logic [7:2]      stage_carry;
  logic [8:2]      stage_advance;

  for (genvar stage = 2; stage <= 7; stage++) begin : g_carry
    assign stage_carry[stage] = stage_integrate[stage - 1] | stage_derivative[stage - 1];
  end

  assign stage_advance[2]   = stage_adder[1] | stage_multiplier[1] | stage_carry[2];
  assign stage_advance[3]   = stage_adder[2] | stage_multiplier[2] | stage_carry[3];
  assign stage_advance[7:4] = stage_carry[7:4];
  assign stage_advance[8]   = stage_integrate[7];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_adder      <= '0;
      stage_multiplier <= '0;
      stage_integrate  <= '0;
      stage_derivative <= '0;
    end else begin
      stage_adder      <= {stage_adder[2:1], active & adder_operation};
      stage_multiplier <= {stage_multiplier[2:1], active & multiplier_operation};
      stage_integrate  <= {stage_integrate[7:1], active & integrate_operation};
      stage_derivative <= {stage_derivative[6:1], active & derivative_operation};
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      stage_subtract   <= opcode == OP_SUB;
      stage_mode       <= mode;
      stage_kind[1]    <= destination_kind;
      stage_index[1]   <= destination_index;
      stage_bank[1]    <= bank;
      stage_address[1] <= address;
      stage_last[1]    <= last;
      stage_bias[1]    <= bias;
    end
  end

  for (genvar stage = 2; stage <= 8; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (stage_advance[stage]) begin
        stage_kind[stage]    <= stage_kind[stage - 1];
        stage_index[stage]   <= stage_index[stage - 1];
        stage_bank[stage]    <= stage_bank[stage - 1];
        stage_address[stage] <= stage_address[stage - 1];
        stage_last[stage]    <= stage_last[stage - 1];
      end
    end
  end

  // Only integrates use the scale bias, at stages 1 and 6
  for (genvar stage = 2; stage <= 6; stage++) begin : g_bias
    always_ff @(posedge clk) begin
      if (stage_integrate[stage - 1]) begin
        stage_bias[stage] <= stage_bias[stage - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Unit controls
  // ---------------------------------------------------------------------------
  assign adder_enable      = stage_adder[1];
  assign adder_subtract    = stage_subtract;
  assign multiplier_enable = stage_multiplier[1];
  assign multiplier_mode   = stage_mode;

  assign carry_load        = stage_carry[2];
  assign convert_enable    = stage_integrate[1];
  assign convert_bias      = stage_bias[1];
  assign carry_advance     = stage_carry[5:3];
  assign sum_load          = stage_integrate[5];
  assign derivative_enable = stage_derivative[5];
  assign count_load        = stage_integrate[6];
  assign count_bias        = stage_bias[6];
  assign shift_load        = stage_integrate[7];

  // ---------------------------------------------------------------------------
  // Write-back select
  // ---------------------------------------------------------------------------
  // The issue rules leave at most one destination per cycle, so the stage
  // fields are merged with a plain AND-OR.
  logic select_stage3;

  assign select_adder      = stage_adder[3];
  assign select_multiplier = stage_multiplier[3];
  assign select_derivative = stage_derivative[7] & (stage_kind[7] != DST_NONE);
  assign select_integrate  = stage_integrate[8] & (stage_kind[8] != DST_NONE);
  assign select_stage3     = stage_adder[3] | stage_multiplier[3];

  assign writeback_kind    = ({2{select_stage3}} & stage_kind[3])
                           | ({2{select_derivative}} & stage_kind[7])
                           | ({2{select_integrate}} & stage_kind[8]);
  assign writeback_index   = ({5{select_stage3}} & stage_index[3])
                           | ({5{select_derivative}} & stage_index[7])
                           | ({5{select_integrate}} & stage_index[8]);
  assign writeback_bank    = ({2{select_stage3}} & stage_bank[3])
                           | ({2{select_derivative}} & stage_bank[7])
                           | ({2{select_integrate}} & stage_bank[8]);
  assign writeback_address = ({8{select_stage3}} & stage_address[3])
                           | ({8{select_derivative}} & stage_address[7])
                           | ({8{select_integrate}} & stage_address[8]);
  assign writeback_last    = (select_stage3 & stage_last[3])
                           | (select_derivative & stage_last[7])
                           | (select_integrate & stage_last[8]);

endmodule
