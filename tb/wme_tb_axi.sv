// -----------------------------------------------------------------------------
// wme_tb_axi.sv
// AXI4-Lite master for the testbench
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module wme_tb_axi (
  input  logic        aclk,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // Response of a transfer cut short by drop or abort
  localparam logic [1:0] ABORTED = 2'd3;

  localparam int TIMEOUT_CYCLES = 400;

  int errors;
  int shown;
  bit abort;
  int unsigned write_count;
  int unsigned read_count;

  initial begin
    awvalid     = 1'b0;
    awaddr      = '0;
    wvalid      = 1'b0;
    wdata       = '0;
    wstrb       = '0;
    bready      = 1'b0;
    arvalid     = 1'b0;
    araddr      = '0;
    rready      = 1'b0;
    errors      = 0;
    shown       = 0;
    abort       = 1'b0;
    write_count = 0;
    read_count  = 0;
  end

  // Abort every transfer and drop the outputs at once
  task automatic drop();
    abort   = 1'b1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    arvalid = 1'b0;
    rready  = 1'b0;
  endtask

  task automatic note(input string text);
    errors++;
    if (shown < 4) begin
      $display("MISMATCH axi: %s", text);
      shown++;
    end
  endtask

  // Write transaction
  // Signals are driven 0.1 ns after the aclk edge and sampled 0.1 ns later,
  // so a transfer is seen at the edge that follows a cycle with valid and ready.
  task automatic write(input  logic [11:0] address,
                       input  logic [31:0] data,
                       input  logic [3:0]  strobes,
                       output logic [1:0]  response,
                       input  int          aw_wait = 0,
                       input  int          w_wait = 0,
                       input  int          b_wait = 0);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_ready_seen;
    bit w_ready_seen;
    bit b_valid_seen;
    logic [1:0] b_resp_seen;
    int cycle_count;

    aw_done       = 1'b0;
    w_done        = 1'b0;
    b_done        = 1'b0;
    aw_ready_seen = 1'b0;
    w_ready_seen  = 1'b0;
    b_valid_seen  = 1'b0;
    b_resp_seen   = '0;
    cycle_count   = 0;
    response      = ABORTED;

    @(posedge aclk);
    #0.1;
    while (!b_done) begin
      if (abort) begin
        awvalid = 1'b0;
        wvalid  = 1'b0;
        bready  = 1'b0;
        return;
      end

      // Transfers at the last edge
      if (awvalid && aw_ready_seen) begin
        awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (wvalid && w_ready_seen) begin
        wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (bready && b_valid_seen) begin
        bready   = 1'b0;
        b_done   = 1'b1;
        response = b_resp_seen;
      end
      if (b_done) begin
        break;
      end

      // Drive
      if (!aw_done && !awvalid && cycle_count >= aw_wait) begin
        awvalid = 1'b1;
        awaddr  = address;
      end
      if (!w_done && !wvalid && cycle_count >= w_wait) begin
        wvalid = 1'b1;
        wdata  = data;
        wstrb  = strobes;
      end
      if (!bready && cycle_count >= b_wait) begin
        bready = 1'b1;
      end

      // Sample
      #0.1;
      if (bvalid && !(aw_done && w_done)) begin
        note($sformatf("bvalid before address and data of a write to 0x%03h", address));
      end
      if (b_valid_seen && !bvalid && !b_done) begin
        note($sformatf("bvalid dropped without a handshake on a write to 0x%03h", address));
      end
      aw_ready_seen = awready;
      w_ready_seen  = wready;
      b_valid_seen  = bvalid;
      b_resp_seen   = bresp;

      cycle_count++;
      if (cycle_count > TIMEOUT_CYCLES) begin
        note($sformatf("write to 0x%03h got no response", address));
        awvalid = 1'b0;
        wvalid  = 1'b0;
        bready  = 1'b0;
        return;
      end
      @(posedge aclk);
      #0.1;
    end
    write_count++;
  endtask

  // Read transaction
  task automatic read(input  logic [11:0] address,
                      output logic [31:0] data,
                      output logic [1:0]  response,
                      input  int          r_wait = 0);
    bit ar_done;
    bit r_done;
    bit ar_ready_seen;
    bit r_valid_seen;
    logic [31:0] r_data_seen;
    logic [1:0]  r_resp_seen;
    int cycle_count;

    ar_done       = 1'b0;
    r_done        = 1'b0;
    ar_ready_seen = 1'b0;
    r_valid_seen  = 1'b0;
    r_data_seen   = '0;
    r_resp_seen   = '0;
    cycle_count   = 0;
    data          = '0;
    response      = ABORTED;

    @(posedge aclk);
    #0.1;
    while (!r_done) begin
      if (abort) begin
        arvalid = 1'b0;
        rready  = 1'b0;
        return;
      end

      // Transfers at the last edge
      if (arvalid && ar_ready_seen) begin
        arvalid = 1'b0;
        ar_done = 1'b1;
      end
      if (rready && r_valid_seen) begin
        rready   = 1'b0;
        r_done   = 1'b1;
        data     = r_data_seen;
        response = r_resp_seen;
      end
      if (r_done) begin
        break;
      end

      // Drive
      if (!ar_done && !arvalid) begin
        arvalid = 1'b1;
        araddr  = address;
      end
      if (!rready && cycle_count >= r_wait) begin
        rready = 1'b1;
      end

      // Sample
      #0.1;
      if (rvalid && !ar_done && !(arvalid && ar_ready_seen)) begin
        note($sformatf("rvalid before the address of a read of 0x%03h", address));
      end
      if (r_valid_seen && !rready && (!rvalid || rdata !== r_data_seen || rresp !== r_resp_seen)) begin
        note($sformatf("read data of 0x%03h changed while held", address));
      end
      ar_ready_seen = arready;
      r_valid_seen  = rvalid;
      r_data_seen   = rdata;
      r_resp_seen   = rresp;

      cycle_count++;
      if (cycle_count > TIMEOUT_CYCLES) begin
        note($sformatf("read of 0x%03h got no response", address));
        arvalid = 1'b0;
        rready  = 1'b0;
        return;
      end
      @(posedge aclk);
      #0.1;
    end
    read_count++;
  endtask

endmodule
