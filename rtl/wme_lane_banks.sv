// -----------------------------------------------------------------------------
// wme_lane_banks.sv
// Four segment banks with the early read register
// -----------------------------------------------------------------------------
module wme_lane_banks (
  input  logic        clk,
  input  logic        reset,
  input  logic        read_enable,
  input  logic [1:0]  read_bank,
  input  logic [7:0]  read_address,
  input  logic [1:0]  operand_bank,
  output logic [39:0] read_data,
  input  logic        write_enable,
  input  logic [1:0]  write_bank,
  input  logic [7:0]  write_address,
  input  logic [39:0] write_data
);

  // ---------------------------------------------------------------------------
  // Early read register, T - 1
  // ---------------------------------------------------------------------------
  logic       read_enable_q;
  logic [1:0] read_bank_q;
  logic [7:0] read_address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank_q    <= read_bank;
      read_address_q <= read_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  // The write inputs come from the bank write register. The issue rules keep
  // a read and a write off one bank at one edge. Should both occur anyway, the
  // write takes the port.
  logic [3:0][39:0] bank_word;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    logic        bank_read;
    logic        bank_write;
    logic [7:0]  bank_address;

    // Bits 63:40 of a bank word are always written as zero and are not read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] bank_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign bank_read    = read_enable_q & (read_bank_q == 2'(bank));
    assign bank_write   = write_enable & (write_bank == 2'(bank));
    assign bank_address = bank_write ? write_address : read_address_q;

    wme_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_read | bank_write),
      .write      (bank_write),
      .address    (bank_address),
      .write_data ({24'd0, write_data}),
      .read_data  (bank_data)
    );

    assign bank_word[bank] = bank_data[39:0];

  end

  // Read data select
  assign read_data = bank_word[operand_bank];

endmodule
