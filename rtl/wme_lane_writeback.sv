// -----------------------------------------------------------------------------
// wme_lane_writeback.sv
// Result select, bank write register and result port
// -----------------------------------------------------------------------------
module wme_lane_writeback
  import wme_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        select_adder,
  input  logic        select_multiplier,
  input  logic        select_derivative,
  input  logic        select_integrate,
  input  logic [31:0] adder_sum,
  input  logic [39:0] multiplier_product,
  input  logic [31:0] derivative_difference,
  input  logic [31:0] integrate_result,
  input  logic [1:0]  kind,
  input  logic [4:0]  index,
  input  logic [1:0]  bank,
  input  logic [7:0]  address,
  input  logic        last,
  output logic        register_write,
  output logic [4:0]  register_index,
  output logic [39:0] register_data,
  output logic        bank_write,
  output logic [1:0]  write_bank,
  output logic [7:0]  write_address,
  output logic [39:0] write_data,
  output logic        result_valid,
  output logic [31:0] result_data,
  output logic [1:0]  result_tag,
  output logic        result_last
);

  // One-hot result select
  logic [39:0] selected;

  assign selected = ({40{select_adder}} & {8'd0, adder_sum})
                  | ({40{select_multiplier}} & multiplier_product)
                  | ({40{select_derivative}} & {8'd0, derivative_difference})
                  | ({40{select_integrate}} & {8'd0, integrate_result});

  logic bank_destination;
  logic emit;

  assign bank_destination = kind == DST_BANK;
  assign emit             = kind == DST_EMIT;

  // ---------------------------------------------------------------------------
  // Register file write, T + L + 1
  // ---------------------------------------------------------------------------
  assign register_write = kind == DST_REG;
  assign register_index = index;
  assign register_data  = selected;

  // ---------------------------------------------------------------------------
  // Bank write register, T + L + 1
  // ---------------------------------------------------------------------------
  // The data registers load every cycle without an enable, because the select
  // is zero when idle and an enable would add a level behind the units.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write <= 1'b0;
    end else begin
      bank_write <= bank_destination;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_destination) begin
      write_bank    <= bank;
      write_address <= address;
    end
  end

  always_ff @(posedge clk) begin
    write_data  <= selected;
    result_data <= selected[31:0];
  end

  // ---------------------------------------------------------------------------
  // Result port registers, T + L + 1
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      result_tag  <= index[1:0];
      result_last <= last;
    end
  end

endmodule
