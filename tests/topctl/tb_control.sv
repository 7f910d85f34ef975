// -----------------------------------------------------------------------------
// tb_control.sv
// Development bench for registers, clocks and resets
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_control;

  // Pins
  logic        pll_ref_clk = 1'b0;
  logic        pll_reset   = 1'b1;
  logic        pll_enable  = 1'b0;
  logic [5:0]  pll_div     = 6'd6;
  logic        scan_clk    = 1'b0;
  logic        test_mode   = 1'b0;
  logic        rst_n       = 1'b0;
  logic        axi_rst_n   = 1'b0;
  logic        reference_on = 1'b1;

  logic        awvalid = 1'b0;
  logic [11:0] awaddr  = '0;
  logic        wvalid  = 1'b0;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = 4'hF;
  logic        bready  = 1'b0;
  logic        arvalid = 1'b0;
  logic [11:0] araddr  = '0;
  logic        rready  = 1'b0;
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // Internal
  logic        pll_clk;
  logic        pll_lock;
  logic        clk;
  logic        aclk;
  logic        core_rst_n;
  logic        aclk_rst_n;
  logic        lock_ok;
  logic        clk_out;
  logic        aclk_out;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic        axi_arready;
  logic        axi_rvalid;
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_read_data;
  logic        run;
  logic [7:0]  prog_start;
  logic [7:0]  prog_end;
  logic [10:0] skew;
  logic [7:0]  seglen;
  logic        busy;
  logic        oplist_request;
  logic        oplist_write;
  logic [7:0]  oplist_index;
  logic [63:0] oplist_write_data;
  logic        oplist_done;
  logic [63:0] oplist_read_data;
  logic [3:0]  lane_saturated = 4'd0;
  logic        carry_saturated = 1'b0;
  logic        block_take;
  logic        sample_valid;
  logic [1:0]  sample_slot;
  logic [127:0] sample_data;
  logic        uop_valid;
  logic [3:0]  uop_opcode;
  logic [55:0] uop_fields;
  logic [7:0]  uop_addr;
  logic        uop_last;
  logic        uop_rd_en;
  logic [1:0]  uop_rd_bank;
  logic [7:0]  uop_rd_addr;
  logic        carry_valid;
  logic        carry_deriv;
  logic [1:0]  carry_ctx;
  logic        carry_first;

  always #3.2 if (reference_on) pll_ref_clk = ~pll_ref_clk; else pll_ref_clk = 1'b0;
  always #5.0 scan_clk = ~scan_clk;

  wme_pll u_pll (
    .REF_CLK (pll_ref_clk),
    .RESET   (pll_reset),
    .ENABLE  (pll_enable),
    .DIV     (pll_div),
    .CLK_OUT (pll_clk),
    .LOCK    (pll_lock),
    .VDDPLL  (),
    .VSSPLL  ()
  );

  wme_clock_reset u_clock_reset (.*);

  assign awready = axi_awready && lock_ok;
  assign wready  = axi_wready && lock_ok;
  assign bvalid  = axi_bvalid && lock_ok;
  assign arready = axi_arready && lock_ok;
  assign rvalid  = axi_rvalid && lock_ok;

  wme_axi_slave u_axi_slave (
    .aclk               (aclk),
    .rst_n              (aclk_rst_n),
    .s_axi_awvalid      (awvalid),
    .s_axi_awready      (axi_awready),
    .s_axi_awaddr       (awaddr),
    .s_axi_wvalid       (wvalid),
    .s_axi_wready       (axi_wready),
    .s_axi_wdata        (wdata),
    .s_axi_wstrb        (wstrb),
    .s_axi_bvalid       (axi_bvalid),
    .s_axi_bready       (bready),
    .s_axi_bresp        (bresp),
    .s_axi_arvalid      (arvalid),
    .s_axi_arready      (axi_arready),
    .s_axi_araddr       (araddr),
    .s_axi_rvalid       (axi_rvalid),
    .s_axi_rready       (rready),
    .s_axi_rdata        (rdata),
    .s_axi_rresp        (rresp),
    .core_rst_n         (core_rst_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_read_data (response_read_data)
  );

  wme_core_regs u_core_regs (.*, .rst_n(core_rst_n));

  wme_sequencer u_sequencer (
    .*,
    .rst_n         (core_rst_n),
    .block_valid   (1'b0),
    .block_data    (128'd0),
    .block_first   (1'b0),
    .block_last    (1'b0),
    .credit_return (1'b0)
  );

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR %0t: %s", $realtime, message);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Handshake outputs move only with aclk, except when lock is lost
  // ---------------------------------------------------------------------------
  realtime last_aclk_edge = 0.0;
  bit      monitor_on     = 1'b1;
  always @(posedge aclk) last_aclk_edge = $realtime;

  always @(awready or wready or arready or bvalid or rvalid) begin
    #0.02;
    if (monitor_on && lock_ok && ($realtime - last_aclk_edge > 0.3))
      fail("AXI handshake output changed away from an aclk edge");
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                           output logic [1:0] response);
    int waited;
    @(posedge aclk_out);
    #0.1;
    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strobes;
    bready  = 1'b1;
    waited  = 0;
    do begin
      @(posedge aclk_out);
      waited++;
    end while (!(awready && wready) && waited < 200);
    #0.1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    waited  = 0;
    while (!bvalid && waited < 200) begin
      @(posedge aclk_out);
      #0.1;
      waited++;
    end
    response = bresp;
    if (!bvalid) begin
      fail($sformatf("write to %h timed out", address));
      response = 2'bxx;
    end
    @(posedge aclk_out);
    #0.1;
    bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(posedge aclk_out);
    #0.1;
    arvalid = 1'b1;
    araddr  = address;
    rready  = 1'b1;
    waited  = 0;
    do begin
      @(posedge aclk_out);
      waited++;
    end while (!arready && waited < 200);
    #0.1;
    arvalid = 1'b0;
    waited  = 0;
    while (!rvalid && waited < 200) begin
      @(posedge aclk_out);
      #0.1;
      waited++;
    end
    data     = rdata;
    response = rresp;
    if (!rvalid) begin
      fail($sformatf("read of %h timed out", address));
      response = 2'bxx;
    end
    @(posedge aclk_out);
    #0.1;
    rready = 1'b0;
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [1:0] expected,
                              logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    if (response !== expected)
      fail($sformatf("write %h to %h: response %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected_data, logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected || data !== expected_data)
      fail($sformatf("read %h: %h/%0d, expected %h/%0d", address, data, response, expected_data, expected));
  endtask

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Clock measurement
  // ---------------------------------------------------------------------------
  task automatic measure_clocks();
    realtime first;
    realtime last;
    realtime aclk_rise;
    bit      coincident;
    @(posedge clk_out);
    first = $realtime;
    repeat (600) @(posedge clk_out);
    last = $realtime;
    $display("MEASURE clk period %.4f ns over 600 cycles", (last - first) / 600.0);
    if ((last - first) / 600.0 < 1.0662 || (last - first) / 600.0 > 1.0672)
      fail("clk period is not 1.0667 ns");
    @(posedge aclk_out);
    first = $realtime;
    repeat (300) @(posedge aclk_out);
    last = $realtime;
    $display("MEASURE aclk period %.4f ns over 300 cycles", (last - first) / 300.0);
    if ((last - first) / 300.0 < 2.1324 || (last - first) / 300.0 > 2.1344)
      fail("aclk period is not 2.1333 ns");
    coincident = 1'b1;
    repeat (20) begin
      @(posedge aclk_out);
      aclk_rise = $realtime;
      #0.001;
      if (!clk_out) coincident = 1'b0;
    end
    if (!coincident) fail("aclk rising edges do not coincide with clk rising edges");
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge clk_out);
  endtask

  // Starts a read exactly at the first aclk edge after a reset release
  task automatic read_after_release(logic [11:0] address, logic [31:0] expected_data, bit core);
    logic [31:0] data;
    logic [1:0]  response;
    if (core) @(posedge core_rst_n);
    else @(posedge aclk_rst_n);
    axi_read(address, data, response);
    if (response !== OKAY || data !== expected_data)
      fail($sformatf("read of %h in the first cycle after reset: %h/%0d", address, data, response));
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  initial begin
    int         errors_at_start;
    realtime    lost;
    realtime    stopped;
    logic [31:0] data;
    logic [1:0]  response;

    // Power-up: PLL reset for 5 reference cycles, then lock
    errors_at_start = errors;
    #32;
    pll_enable = 1'b1;
    #1;
    pll_reset = 1'b0;
    if (awready || arready || bvalid || rvalid) fail("handshake output high before lock");
    wait (pll_lock);
    $display("MEASURE lock after %.1f ns", $realtime - 33.0);
    wait (lock_ok);
    repeat (20) @(posedge clk_out);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (20) @(posedge clk_out);
    measure_clocks();
    $display("TEST %-16s %s", "clocks", (errors == errors_at_start) ? "PASS" : "FAIL");

    // Registers
    errors_at_start = errors;
    expect_read(12'h000, 32'h574D_4501, OKAY);
    expect_read(12'h004, 32'd0, OKAY);
    expect_read(12'h010, 32'd0, OKAY);
    expect_read(12'h014, 32'd0, OKAY);
    expect_write(12'h018, 32'h0000_2A05, OKAY);
    expect_read(12'h018, 32'h0000_2A05, OKAY);
    expect_write(12'h01C, 32'hFFFF_FC01, OKAY);
    expect_read(12'h01C, 32'h0000_0401, OKAY);
    expect_write(12'h020, 32'h0000_0110, OKAY);
    expect_read(12'h020, 32'h0000_0010, OKAY);
    @(posedge clk_out);
    #0.1;
    lane_saturated[2] = 1'b1;
    @(posedge clk_out);
    #0.1;
    lane_saturated[2] = 1'b0;
    expect_read(12'h014, 32'd2, OKAY);
    expect_write(12'h014, 32'd1, OKAY);
    expect_read(12'h014, 32'd2, OKAY);
    expect_write(12'h014, 32'd2, OKAY);
    expect_read(12'h014, 32'd0, OKAY);
    @(posedge clk_out);
    #0.1;
    carry_saturated = 1'b1;
    @(posedge clk_out);
    #0.1;
    carry_saturated = 1'b0;
    expect_read(12'h014, 32'd2, OKAY);
    expect_write(12'h014, 32'd2, OKAY);
    $display("TEST %-16s %s", "registers", (errors == errors_at_start) ? "PASS" : "FAIL");

    // Operation list: low word held until the high word
    errors_at_start = errors;
    expect_write(12'h828, 32'h1111_2222, OKAY);
    expect_write(12'h830, 32'h5555_6666, OKAY);
    expect_write(12'h82C, 32'h3333_4444, OKAY);
    expect_read(12'h828, 32'h5555_6666, OKAY);
    expect_read(12'h82C, 32'h3333_4444, OKAY);
    expect_write(12'h834, 32'h7777_8888, OKAY);
    expect_read(12'h830, 32'h5555_6666, OKAY);
    expect_read(12'h834, 32'h7777_8888, OKAY);
    expect_write(12'hFF8, 32'hAAAA_0000, OKAY);
    expect_write(12'hFFC, 32'h0000_BBBB, OKAY);
    expect_read(12'hFF8, 32'hAAAA_0000, OKAY);
    expect_read(12'hFFC, 32'h0000_BBBB, OKAY);
    if (u_sequencer.u_fetch.u_oplist_ram.u_ram.memory[5] !== 64'h3333_4444_5555_6666)
      fail("entry 5 holds the wrong word");
    $display("TEST %-16s %s", "oplist", (errors == errors_at_start) ? "PASS" : "FAIL");

    // Error responses
    errors_at_start = errors;
    expect_read(12'h008, 32'd0, SLVERR);
    expect_read(12'h024, 32'd0, SLVERR);
    expect_read(12'h7FC, 32'd0, SLVERR);
    expect_read(12'h801, 32'd0, SLVERR);
    expect_write(12'h00C, 32'd1, SLVERR);
    expect_write(12'h000, 32'd1, SLVERR);
    expect_write(12'h004, 32'd1, SLVERR);
    expect_write(12'h010, 32'd1, SLVERR, 4'h1);
    expect_read(12'h010, 32'd0, OKAY);
    expect_write(12'h802, 32'd1, SLVERR);
    // While RUN is set: settings and the operation list are locked
    expect_write(12'h018, 32'h0000_0000, OKAY);
    expect_write(12'h010, 32'd1, OKAY);
    expect_read(12'h014, 32'd1, OKAY);
    expect_write(12'h018, 32'h0000_0303, SLVERR);
    expect_write(12'h01C, 32'd7, SLVERR);
    expect_write(12'h020, 32'd7, SLVERR);
    expect_write(12'h828, 32'd7, SLVERR);
    expect_write(12'h82C, 32'd7, SLVERR);
    expect_read(12'h828, 32'd0, SLVERR);
    expect_read(12'h018, 32'h0000_0000, OKAY);
    expect_read(12'h01C, 32'h0000_0401, OKAY);
    expect_write(12'h010, 32'd0, OKAY);
    expect_read(12'h014, 32'd0, OKAY);
    expect_write(12'h018, 32'h0000_2A05, OKAY);
    expect_read(12'h828, 32'h5555_6666, OKAY);
    $display("TEST %-16s %s", "errors", (errors == errors_at_start) ? "PASS" : "FAIL");

    // Core reset alone: core addresses fail while the AXI registers answer
    errors_at_start = errors;
    expect_write(12'h010, 32'd1, OKAY);
    @(posedge clk_out);
    #0.1;
    rst_n = 1'b0;
    wait_core_cycles(4);
    expect_read(12'h004, 32'd1, OKAY);
    expect_read(12'h010, 32'd0, SLVERR);
    expect_write(12'h018, 32'd3, SLVERR);
    expect_read(12'h000, 32'h574D_4501, OKAY);
    if (core_rst_n) fail("core reset ended before the accesses finished");
    fork
      begin
        @(posedge clk_out);
        #0.1;
        rst_n = 1'b1;
      end
      read_after_release(12'h018, 32'd0, 1'b1);
    join
    expect_read(12'h010, 32'd0, OKAY);
    expect_read(12'h828, 32'h5555_6666, OKAY);
    expect_read(12'h004, 32'd0, OKAY);
    $display("TEST %-16s %s", "core_reset", (errors == errors_at_start) ? "PASS" : "FAIL");

    // AXI reset alone in mid-access: 8 aclk cycles, the core keeps running
    errors_at_start = errors;
    expect_write(12'h010, 32'd1, OKAY);
    @(posedge aclk_out);
    #0.1;
    arvalid = 1'b1;
    araddr  = 12'h010;
    rready  = 1'b0;
    repeat (6) @(posedge aclk_out);
    #0.1;
    if (!rvalid) fail("read response missing before the AXI reset");
    axi_rst_n = 1'b0;
    arvalid   = 1'b0;
    repeat (8) @(posedge aclk_out);
    if (rvalid) fail("rvalid still set in AXI reset");
    #0.1;
    axi_rst_n = 1'b1;
    read_after_release(12'h010, 32'd1, 1'b0);
    if (!run) fail("RUN lost in an AXI reset");
    expect_write(12'h010, 32'd0, OKAY);
    $display("TEST %-16s %s", "axi_reset", (errors == errors_at_start) ? "PASS" : "FAIL");

    // Both resets together at minimum length
    errors_at_start = errors;
    expect_write(12'h010, 32'd1, OKAY);
    @(posedge aclk_out);
    #0.1;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    wait_core_cycles(16);
    #0.1;
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    read_after_release(12'h010, 32'd0, 1'b0);
    $display("TEST %-16s %s", "both_resets", (errors == errors_at_start) ? "PASS" : "FAIL");

    // Loss of lock: the reference stops in mid-read
    errors_at_start = errors;
    expect_write(12'h010, 32'd1, OKAY);
    @(posedge aclk_out);
    #0.1;
    arvalid = 1'b1;
    araddr  = 12'h000;
    rready  = 1'b0;
    repeat (6) @(posedge aclk_out);
    reference_on = 1'b0;
    stopped = $realtime;
    wait (!pll_lock);
    lost = $realtime - stopped;
    #0.001;
    if (rvalid || lock_ok) fail("handshake output still high after lock was lost");
    $display("MEASURE lock lost %.1f ns after the reference stopped", lost);
    arvalid = 1'b0;
    #50;
    reference_on = 1'b1;
    wait (lock_ok);
    #0.001;
    if (rvalid || arready || awready || bvalid) fail("stale handshake output when lock_ok rose");
    if (run) fail("RUN survived the loss of lock");
    expect_read(12'h000, 32'h574D_4501, OKAY);
    expect_read(12'h010, 32'd0, OKAY);
    measure_clocks();
    $display("TEST %-16s %s", "lock_loss", (errors == errors_at_start) ? "PASS" : "FAIL");

    // PLL reset: both domains reset, operation list kept
    errors_at_start = errors;
    expect_write(12'h010, 32'd1, OKAY);
    expect_write(12'h010, 32'd0, OKAY);
    expect_write(12'h018, 32'h0000_0707, OKAY);
    pll_reset = 1'b1;
    #0.001;
    if (pll_lock || lock_ok) fail("lock still reported in PLL reset");
    #26;
    pll_reset = 1'b0;
    wait (lock_ok);
    expect_read(12'h018, 32'd0, OKAY);
    expect_read(12'h82C, 32'h3333_4444, OKAY);
    $display("TEST %-16s %s", "pll_reset", (errors == errors_at_start) ? "PASS" : "FAIL");

    // Test mode: scan clock on both trees, resets from the pins
    errors_at_start = errors;
    monitor_on = 1'b0;
    pll_reset = 1'b1;
    test_mode = 1'b1;
    #0.001;
    if (!lock_ok) fail("lock term not removed in test mode");
    repeat (4) begin
      @(posedge scan_clk);
      #0.01;
      if (!clk_out || !aclk_out) fail("clocks do not follow scan_clk in test mode");
      @(negedge scan_clk);
      #0.01;
      if (clk_out || aclk_out) fail("clocks do not follow scan_clk in test mode");
    end
    rst_n = 1'b0;
    #0.001;
    if (core_rst_n) fail("core reset does not follow its pin in test mode");
    rst_n = 1'b1;
    test_mode = 1'b0;
    pll_reset = 1'b0;
    wait (lock_ok);
    monitor_on = 1'b1;
    expect_read(12'h000, 32'h574D_4501, OKAY);
    $display("TEST %-16s %s", "test_mode", (errors == errors_at_start) ? "PASS" : "FAIL");

    $display("SUMMARY errors=%0d", errors);
    $finish;
  end

  initial begin
    #40000;
    $display("ERROR: time-out");
    $finish;
  end

endmodule
