// -----------------------------------------------------------------------------
// wme_lane.sv
// Lane partition of the waveform math engine
// -----------------------------------------------------------------------------
module wme_lane
  import wme_pkg::*;
#(
  parameter int RF_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_enable,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  // Consumed sample pair
  input  logic        sample_valid,
  input  logic [1:0]  sample_slot,
  input  logic [15:0] sample_a,
  input  logic [15:0] sample_b,

  // Micro-operation
  input  logic        uop_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] uop_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  uop_addr,
  input  logic        uop_last,
  input  logic        uop_rd_en,
  input  logic [1:0]  uop_rd_bank,
  input  logic [7:0]  uop_rd_addr,

  // Result port
  output logic        result_valid,
  output logic [31:0] result_data,
  output logic [1:0]  result_tag,
  output logic        result_last,

  // Carry network
  output logic [63:0] carry_out,
  output logic [1:0]  carry_out_code,
  input  logic [66:0] carry_in,
  input  logic [1:0]  carry_in_code,

  output logic        status_sat
);

  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Boundary input registers
  // ---------------------------------------------------------------------------
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  logic        uop_valid_q;
  logic [3:0]  opcode_q;
  logic [1:0]  destination_kind_q;
  logic [4:0]  destination_index_q;
  logic [1:0]  kind_a_q;
  logic [4:0]  index_a_q;
  logic [2:0]  kind_b_q;
  logic [4:0]  index_b_q;
  logic [31:0] field_q;
  logic [7:0]  address_q;
  logic        last_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      uop_valid_q <= 1'b0;
    end else begin
      uop_valid_q <= uop_valid;
    end
  end

  // Only the fields that the lane uses are registered
  always_ff @(posedge clk) begin
    if (uop_valid) begin
      opcode_q            <= uop_word[OPCODE_LSB +: 4];
      destination_kind_q  <= uop_word[DKIND_LSB +: 2];
      destination_index_q <= uop_word[DIDX_LSB +: 5];
      kind_a_q            <= uop_word[AKIND_LSB +: 2];
      index_a_q           <= uop_word[AIDX_LSB +: 5];
      kind_b_q            <= uop_word[BKIND_LSB +: 3];
      index_b_q           <= uop_word[BIDX_LSB +: 5];
      field_q             <= uop_word[31:0];
      address_q           <= uop_addr;
      last_q              <= uop_last;
    end
  end

  logic        sample_valid_q;
  logic [1:0]  sample_slot_q;
  logic [15:0] sample_a_q;
  logic [15:0] sample_b_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sample_slot_q <= sample_slot;
      sample_a_q    <= sample_a;
      sample_b_q    <= sample_b;
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  logic       load_a;
  logic       load_b;
  logic       adder_enable;
  logic       adder_subtract;
  logic       multiplier_enable;
  logic [1:0] multiplier_mode;
  logic       carry_load;
  logic       convert_enable;
  logic [8:0] convert_bias;
  logic [5:3] carry_advance;
  logic       sum_load;
  logic       derivative_enable;
  logic       count_load;
  logic [8:0] count_bias;
  logic       shift_load;
  logic       select_adder;
  logic       select_multiplier;
  logic       select_derivative;
  logic       select_integrate;
  logic [1:0] writeback_kind;
  logic [4:0] writeback_index;
  logic [1:0] writeback_bank;
  logic [7:0] writeback_address;
  logic       writeback_last;

  wme_lane_control u_control (
    .clk               (clk),
    .reset             (reset),
    .uop_valid         (uop_valid_q),
    .opcode            (opcode_q),
    .destination_kind  (destination_kind_q),
    .destination_index (destination_index_q),
    .bank              (field_q[BANK_LSB +: 2]),
    .address           (address_q),
    .last              (last_q),
    .scale             (field_q[SCALE_LSB +: 8]),
    .load_a            (load_a),
    .load_b            (load_b),
    .adder_enable      (adder_enable),
    .adder_subtract    (adder_subtract),
    .multiplier_enable (multiplier_enable),
    .multiplier_mode   (multiplier_mode),
    .carry_load        (carry_load),
    .convert_enable    (convert_enable),
    .convert_bias      (convert_bias),
    .carry_advance     (carry_advance),
    .sum_load          (sum_load),
    .derivative_enable (derivative_enable),
    .count_load        (count_load),
    .count_bias        (count_bias),
    .shift_load        (shift_load),
    .select_adder      (select_adder),
    .select_multiplier (select_multiplier),
    .select_derivative (select_derivative),
    .select_integrate  (select_integrate),
    .writeback_kind    (writeback_kind),
    .writeback_index   (writeback_index),
    .writeback_bank    (writeback_bank),
    .writeback_address (writeback_address),
    .writeback_last    (writeback_last)
  );

  // ---------------------------------------------------------------------------
  // Operand sources
  // ---------------------------------------------------------------------------
  logic [39:0] register_a;
  logic [39:0] register_b;
  logic [31:0] input_a;
  logic [31:0] input_b;
  logic [39:0] bank_word;
  logic        write_match_a;
  logic        write_match_b;
  logic        register_write;
  logic [4:0]  register_index;
  logic [39:0] register_data;
  logic        bank_write;
  logic [1:0]  write_bank;
  logic [7:0]  write_address;
  logic [39:0] write_data;

  wme_lane_regfile #(
    .RF_DEPTH (RF_DEPTH)
  ) u_regfile (
    .clk           (clk),
    .reset         (reset),
    .read_index_a  (index_a_q),
    .read_index_b  (index_b_q),
    .read_data_a   (register_a),
    .read_data_b   (register_b),
    .write_match_a (write_match_a),
    .write_match_b (write_match_b),
    .write_enable  (register_write),
    .write_index   (register_index),
    .write_data    (register_data)
  );

  wme_lane_slots u_slots (
    .clk          (clk),
    .sample_valid (sample_valid_q),
    .sample_slot  (sample_slot_q),
    .sample_a     (sample_a_q),
    .sample_b     (sample_b_q),
    .slot_a       (index_a_q[1:0]),
    .channel_a    (kind_a_q == SRC_INB[1:0]),
    .slot_b       (index_b_q[1:0]),
    .channel_b    (kind_b_q == SRC_INB),
    .value_a      (input_a),
    .value_b      (input_b)
  );

  wme_lane_banks u_banks (
    .clk           (clk),
    .reset         (reset),
    .read_enable   (uop_rd_en),
    .read_bank     (uop_rd_bank),
    .read_address  (uop_rd_addr),
    .operand_bank  (field_q[BANK_LSB +: 2]),
    .read_data     (bank_word),
    .write_enable  (bank_write),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // ---------------------------------------------------------------------------
  // Operand crossbar, T + 1
  // ---------------------------------------------------------------------------
  logic [39:0] operand_a;
  logic [39:0] operand_b;
  logic [31:0] adder_sum;
  logic [39:0] multiplier_product;
  logic [31:0] derivative_difference;
  logic [31:0] integrate_result;

  wme_lane_crossbar u_crossbar (
    .clk                   (clk),
    .load_a                (load_a),
    .load_b                (load_b),
    .kind_a                (kind_a_q),
    .kind_b                (kind_b_q),
    .register_a            (register_a),
    .register_b            (register_b),
    .write_match_a         (write_match_a),
    .write_match_b         (write_match_b),
    .input_a               (input_a),
    .input_b               (input_b),
    .bank_word             (bank_word),
    .immediate             (field_q),
    .select_adder          (select_adder),
    .select_multiplier     (select_multiplier),
    .select_derivative     (select_derivative),
    .select_integrate      (select_integrate),
    .adder_sum             (adder_sum),
    .multiplier_product    (multiplier_product),
    .derivative_difference (derivative_difference),
    .integrate_result      (integrate_result),
    .operand_a             (operand_a),
    .operand_b             (operand_b)
  );

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  wme_fp_add u_adder (
    .clk      (clk),
    .enable   (adder_enable),
    .a        (operand_a[31:0]),
    .b        (operand_b[31:0]),
    .subtract (adder_subtract),
    .sum      (adder_sum)
  );

  wme_fp_mul u_multiplier (
    .clk     (clk),
    .enable  (multiplier_enable),
    .mode    (multiplier_mode),
    .a       (operand_a),
    .b       (operand_b),
    .product (multiplier_product)
  );

  wme_lane_accumulator u_accumulator (
    .clk                   (clk),
    .reset                 (reset),
    .operand               (operand_a[31:0]),
    .carry_load            (carry_load),
    .convert_enable        (convert_enable),
    .convert_bias          (convert_bias),
    .carry_advance         (carry_advance),
    .sum_load              (sum_load),
    .derivative_enable     (derivative_enable),
    .count_load            (count_load),
    .count_bias            (count_bias),
    .shift_load            (shift_load),
    .carry_in              (carry_in),
    .carry_in_code         (carry_in_code),
    .carry_out             (carry_out),
    .carry_out_code        (carry_out_code),
    .derivative_difference (derivative_difference),
    .integrate_result      (integrate_result),
    .status_sat            (status_sat)
  );

  // ---------------------------------------------------------------------------
  // Write-back, T + L + 1
  // ---------------------------------------------------------------------------
  wme_lane_writeback u_writeback (
    .clk                   (clk),
    .reset                 (reset),
    .select_adder          (select_adder),
    .select_multiplier     (select_multiplier),
    .select_derivative     (select_derivative),
    .select_integrate      (select_integrate),
    .adder_sum             (adder_sum),
    .multiplier_product    (multiplier_product),
    .derivative_difference (derivative_difference),
    .integrate_result      (integrate_result),
    .kind                  (writeback_kind),
    .index                 (writeback_index),
    .bank                  (writeback_bank),
    .address               (writeback_address),
    .last                  (writeback_last),
    .register_write        (register_write),
    .register_index        (register_index),
    .register_data         (register_data),
    .bank_write            (bank_write),
    .write_bank            (write_bank),
    .write_address         (write_address),
    .write_data            (write_data),
    .result_valid          (result_valid),
    .result_data           (result_data),
    .result_tag            (result_tag),
    .result_last           (result_last)
  );

endmodule
