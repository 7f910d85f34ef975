// -----------------------------------------------------------------------------
// wme_lane_regfile.sv
// Lane register file, two read ports, one write port
// -----------------------------------------------------------------------------
module wme_lane_regfile #(
  parameter int RF_DEPTH = 12
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [4:0]  read_index_a,
  input  logic [4:0]  read_index_b,
  output logic [39:0] read_data_a,
  output logic [39:0] read_data_b,
  output logic        write_match_a,
  output logic        write_match_b,
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [39:0] write_data
);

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
  always_comb begin
    read_data_a = 40'd0;
    read_data_b = 40'd0;
    for (int entry = 0; entry < RF_DEPTH; entry++) begin
      read_data_a = read_data_a | ({40{read_index_a == 5'(entry)}} & registers[entry]);
      read_data_b = read_data_b | ({40{read_index_b == 5'(entry)}} & registers[entry]);
    end
  end

  // Entry written at the edge that ends the read cycle
  // The operand registers take the unit result instead of the stored value,
  // because the entry holds the result only from that edge on.
  assign write_match_a = write_valid && (write_index == read_index_a);
  assign write_match_b = write_valid && (write_index == read_index_b);

endmodule
