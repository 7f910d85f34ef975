// -----------------------------------------------------------------------------
// wme_lane_writeback.sv
// Result select, write-back register and result port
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
  output logic        bank_write,
  output logic [4:0]  write_index,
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

  // ---------------------------------------------------------------------------
  // Write-back register, T + L
  // ---------------------------------------------------------------------------
  // The register file and the banks are both written from here at T + L + 1,
  // which keeps the unit outputs off the register file's fan-out. The data
  // registers load every cycle without an enable, because the select is zero
  // when idle and an enable would add a level behind the units.
  logic register_destination;
  logic bank_destination;
  logic emit;

  assign register_destination = kind == DST_REG;
  assign bank_destination     = kind == DST_BANK;
  assign emit                 = kind == DST_EMIT;

  always_ff @(posedge clk) begin
    if (reset) begin
      register_write <= 1'b0;
      bank_write     <= 1'b0;
    end else begin
      register_write <= register_destination;
      bank_write     <= bank_destination;
    end
  end

  always_ff @(posedge clk) begin
    if (register_destination || bank_destination) begin
      write_index   <= index;
      write_bank    <= bank;
      write_address <= address;
    end
  end

  always_ff @(posedge clk) begin
    write_data  <= selected;
    result_data <= selected[31:0];
  end

  // ---------------------------------------------------------------------------
  // Result port registers, T + L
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
