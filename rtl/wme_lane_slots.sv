// -----------------------------------------------------------------------------
// wme_lane_slots.sv
// Input sample slots with conversion and bypass
// -----------------------------------------------------------------------------
module wme_lane_slots (
  input  logic        clk,
  input  logic        sample_valid,
  input  logic [1:0]  sample_slot,
  input  logic [15:0] sample_a,
  input  logic [15:0] sample_b,
  input  logic [1:0]  slot_a,
  input  logic        channel_a,
  input  logic [1:0]  slot_b,
  input  logic        channel_b,
  output logic [31:0] value_a,
  output logic [31:0] value_b
);

  // Conversion of the arriving pair
  logic [31:8] converted_a;
  logic [31:8] converted_b;

  wme_lane_int_to_float u_convert_a (
    .sample (sample_a),
    .value  (converted_a)
  );

  wme_lane_int_to_float u_convert_b (
    .sample (sample_b),
    .value  (converted_b)
  );

  // Slot write, bits 31:8 of the FP32 value
  logic [3:0][23:0] stored_a;
  logic [3:0][23:0] stored_b;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      stored_a[sample_slot] <= converted_a;
      stored_b[sample_slot] <= converted_b;
    end
  end

  // Slot read with bypass
  // A pair arriving with its micro-operation is forwarded, because the slot
  // register is written only at the end of the same cycle.
  logic [23:0] selected_a;
  logic [23:0] selected_b;

  always_comb begin
    if (sample_valid && (sample_slot == slot_a)) begin
      selected_a = channel_a ? converted_b : converted_a;
    end else begin
      selected_a = channel_a ? stored_b[slot_a] : stored_a[slot_a];
    end
  end

  always_comb begin
    if (sample_valid && (sample_slot == slot_b)) begin
      selected_b = channel_b ? converted_b : converted_a;
    end else begin
      selected_b = channel_b ? stored_b[slot_b] : stored_a[slot_b];
    end
  end

  assign value_a = {selected_a, 8'd0};
  assign value_b = {selected_b, 8'd0};

endmodule
