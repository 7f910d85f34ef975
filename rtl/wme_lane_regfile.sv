// -----------------------------------------------------------------------------
// wme_lane_regfile.sv
// Lane register file, two read ports, one write port
// -----------------------------------------------------------------------------
module wme_lane_regfile #(
  parameter int RF_DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [4:0]  read_index_a,
  input  logic [4:0]  read_index_b,
  output logic [39:0] read_data_a,
  output logic [39:0] read_data_b,
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [39:0] write_data
);

  // The write port is fed from the write-back register, so a result lands in
  // its entry one edge after write-back. Reads in that cycle take the pending
  // value through the bypass below.
  logic [RF_DEPTH - 1:0][39:0] registers;
  logic                        write_valid;

  assign write_valid = write_enable && (write_index < 5'(RF_DEPTH));

  // Write port
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RF_DEPTH; entry++) begin
      if (reset) begin
        registers[entry] <= 40'd0;
      end else if (write_valid && (write_index == 5'(entry))) begin
        registers[entry] <= write_data;
      end
    end
  end

  // Read ports
  logic [39:0] stored_a;
  logic [39:0] stored_b;

  always_comb begin
    stored_a = 40'd0;
    stored_b = 40'd0;
    for (int entry = 0; entry < RF_DEPTH; entry++) begin
      stored_a = stored_a | ({40{read_index_a == 5'(entry)}} & registers[entry]);
      stored_b = stored_b | ({40{read_index_b == 5'(entry)}} & registers[entry]);
    end
  end

  // Pending write bypass
  assign read_data_a = (write_valid && (write_index == read_index_a)) ? write_data : stored_a;
  assign read_data_b = (write_valid && (write_index == read_index_b)) ? write_data : stored_b;

endmodule
