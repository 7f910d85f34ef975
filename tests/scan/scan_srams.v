// -----------------------------------------------------------------------------
// scan_srams.v
// SRAM models with a read delay for the scan simulation
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

// Read data changes 20 ps after the clock, so that a register behind the SRAM
// on a later branch of an ideal clock tree still takes the old word.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= #0.02 memory[addr_in];
    end
  end

endmodule

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= #0.02 memory[addr_in];
    end
  end

endmodule
