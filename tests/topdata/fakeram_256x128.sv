// -----------------------------------------------------------------------------
// fakeram_256x128.sv
// Behavioural 256x128 SRAM for the datapath testbenches
// -----------------------------------------------------------------------------
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam logic [127:0] UNDEFINED = {4{32'hDEAD_BEEF}};

  logic [127:0] memory [256];

  int write_count;
  int read_count;

  initial begin
    write_count = 0;
    read_count  = 0;
    for (int i = 0; i < 256; i++) begin
      memory[i] = {4{32'hBAD0_BAD0}};
    end
  end

  // The read data is defined only after a read. After a write or an idle
  // cycle it holds a marker pattern, so a late use of the output is caught.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= UNDEFINED;
      write_count     <= write_count + 1;
    end else if (ce_in) begin
      rd_out          <= memory[addr_in];
      read_count      <= read_count + 1;
    end else begin
      rd_out          <= UNDEFINED;
    end
  end

endmodule
