// -----------------------------------------------------------------------------
// wme_lane_accumulator.sv
// Integrate and derivative carry path
// -----------------------------------------------------------------------------
module wme_lane_accumulator
  import wme_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] operand,
  input  logic        carry_load,
  input  logic        convert_enable,
  input  logic [8:0]  convert_bias,
  input  logic [5:3]  carry_advance,
  input  logic        sum_load,
  input  logic        derivative_enable,
  input  logic        count_load,
  input  logic [8:0]  count_bias,
  input  logic        shift_load,
  input  logic [66:0] carry_in,
  input  logic [1:0]  carry_in_code,
  output logic [63:0] carry_out,
  output logic [1:0]  carry_out_code,
  output logic [31:0] derivative_difference,
  output logic [31:0] integrate_result,
  output logic        status_sat
);

  // ---------------------------------------------------------------------------
  // Operand to carry network, T + 2
  // ---------------------------------------------------------------------------
  logic [63:0] fixed;
  logic [1:0]  fixed_code;
  logic        fixed_saturated;

  wme_lane_float_to_fixed u_float_to_fixed (
    .value     (operand),
    .bias      (convert_bias),
    .fixed     (fixed),
    .code      (fixed_code),
    .saturated (fixed_saturated)
  );

  // A derivative sends its FP32 operand unchanged
  always_ff @(posedge clk) begin
    if (carry_load) begin
      carry_out      <= convert_enable ? fixed : {32'd0, operand};
      carry_out_code <= convert_enable ? fixed_code : NF_NONE;
    end
  end

  // ---------------------------------------------------------------------------
  // Own operand held until the carry returns, T + 3 to T + 5
  // ---------------------------------------------------------------------------
  logic [5:3][63:0] held;
  logic [5:3][1:0]  held_code;

  always_ff @(posedge clk) begin
    if (carry_advance[3]) begin
      held[3]      <= carry_out;
      held_code[3] <= carry_out_code;
    end
  end

  for (genvar stage = 4; stage <= 5; stage++) begin : g_hold
    always_ff @(posedge clk) begin
      if (carry_advance[stage]) begin
        held[stage]      <= held[stage - 1];
        held_code[stage] <= held_code[stage - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Carry input register, T + 5
  // ---------------------------------------------------------------------------
  logic [66:0] carry_in_q;
  logic [1:0]  carry_in_code_q;

  always_ff @(posedge clk) begin
    if (carry_advance[5]) begin
      carry_in_q      <= carry_in;
      carry_in_code_q <= carry_in_code;
    end
  end

  // ---------------------------------------------------------------------------
  // Prefix sum and saturation, T + 6
  // ---------------------------------------------------------------------------
  logic [66:0] sum;
  logic        sum_saturated;
  logic [63:0] sum_q;
  logic [1:0]  sum_code_q;

  assign sum           = carry_in_q + {{3{held[5][63]}}, held[5]};
  assign sum_saturated = (sum[66:63] != 4'b0000) && (sum[66:63] != 4'b1111);

  // Non-finite code combination
  function automatic logic [1:0] combine(input logic [1:0] first, input logic [1:0] second);
    if (first == NF_NONE) begin
      return second;
    end else if ((second == NF_NONE) || (second == first)) begin
      return first;
    end else begin
      return NF_NAN;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (sum_load) begin
      sum_q      <= sum_saturated ? {sum[66], {63{~sum[66]}}} : sum[63:0];
      sum_code_q <= combine(carry_in_code_q, held_code[5]);
    end
  end

  // ---------------------------------------------------------------------------
  // Fixed point back to FP32, T + 7 and T + 8
  // ---------------------------------------------------------------------------
  wme_lane_fixed_to_float u_fixed_to_float (
    .clk        (clk),
    .count_load (count_load),
    .shift_load (shift_load),
    .fixed      (sum_q),
    .code       (sum_code_q),
    .bias       (count_bias),
    .value      (integrate_result)
  );

  // ---------------------------------------------------------------------------
  // Derivative difference A - P, T + 6 and T + 7
  // ---------------------------------------------------------------------------
  wme_fp_add u_derivative (
    .clk      (clk),
    .enable   (derivative_enable),
    .a        (held[5][31:0]),
    .b        (carry_in_q[31:0]),
    .subtract (1'b1),
    .sum      (derivative_difference)
  );

  // ---------------------------------------------------------------------------
  // Saturation events
  // ---------------------------------------------------------------------------
  logic fixed_event_q;
  logic sum_event_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fixed_event_q <= 1'b0;
      sum_event_q   <= 1'b0;
      status_sat    <= 1'b0;
    end else begin
      fixed_event_q <= convert_enable & fixed_saturated;
      sum_event_q   <= sum_load & sum_saturated;
      status_sat    <= fixed_event_q | sum_event_q;
    end
  end

endmodule
