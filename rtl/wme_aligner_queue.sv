// -----------------------------------------------------------------------------
// wme_aligner_queue.sv
// Aligned block queue with a registered head
// -----------------------------------------------------------------------------
module wme_aligner_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 130
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             take,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry
);

  logic [WIDTH-1:0] entry         [DEPTH];
  logic [DEPTH-1:0] entry_valid;
  logic [WIDTH-1:0] shifted_entry [DEPTH];
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] load;
  logic             pop;

  assign pop = take & entry_valid[0];

  // Shift toward the head on a take
  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shifted_entry[i] = pop ? entry[i+1] : entry[i];
      shifted_valid[i] = pop ? entry_valid[i+1] : entry_valid[i];
    end
    shifted_entry[DEPTH-1] = entry[DEPTH-1];
    shifted_valid[DEPTH-1] = entry_valid[DEPTH-1] & ~pop;
  end

  // New block into the first free entry
  always_comb begin
    load[0] = push & ~shifted_valid[0];
    for (int i = 1; i < DEPTH; i++) begin
      load[i] = push & ~shifted_valid[i] & shifted_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= load[i] ? push_entry : shifted_entry[i];
    end
  end

  assign head_valid = entry_valid[0];
  assign head_entry = entry[0];

endmodule
