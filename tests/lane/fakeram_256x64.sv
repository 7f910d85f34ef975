// -----------------------------------------------------------------------------
// fakeram_256x64.sv
// Behavioural 256x64 SRAM for the lane testbench
// -----------------------------------------------------------------------------
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // Read data is poisoned after an idle cycle, so a read that is used a cycle
  // late shows up as a mismatch.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 64'hDEAD_BEEF_DEAD_BEEF;
    end
  end

endmodule
