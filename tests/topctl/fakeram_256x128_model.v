// -----------------------------------------------------------------------------
// fakeram_256x128_model.v
// Behavioral 256x128 SRAM for the development benches
// -----------------------------------------------------------------------------
module fakeram_256x128 (
  output reg [128-1:0] rd_out,
  input      [7:0]    addr_in,
  input               we_in,
  input      [128-1:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [128-1:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
