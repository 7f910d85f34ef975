// -----------------------------------------------------------------------------
// wme_fourstate_tb.sv
// Four-state check of the control outputs after reset
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module wme_fourstate_tb;

  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_last;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_last;
  logic [1:0]   out_tag;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         pll_ref_clk;
  logic         pll_reset;
  logic         pll_enable;
  logic [5:0]   pll_div;
  logic         pll_lock;
  logic         rst_n;
  logic         axi_rst_n;
  logic         clk_out;
  logic         aclk_out;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_enable;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  wme_top dut (
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_tag       (out_tag),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .pll_ref_clk   (pll_ref_clk),
    .pll_reset     (pll_reset),
    .pll_enable    (pll_enable),
    .pll_div       (pll_div),
    .pll_lock      (pll_lock),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .clk_out       (clk_out),
    .aclk_out      (aclk_out),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  initial begin
    pll_ref_clk = 1'b0;
    forever #3.2 pll_ref_clk = !pll_ref_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = !scan_clk;
  end

  // Control outputs
  wire [17:0] control = {in_ready, out_valid, out_last, out_tag, s_axi_awready, s_axi_wready,
                         s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp,
                         pll_lock, clk_out, aclk_out};

  integer errors;
  integer checked;
  integer waited;
  reg     unknown_mode;

  initial begin
    errors        = 0;
    checked       = 0;
    unknown_mode  = $test$plusargs("unknown_mode");
    in_valid      = 1'b0;
    in_data       = '0;
    in_last       = 1'b0;
    out_ready     = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;
    pll_reset     = 1'b1;
    pll_enable    = 1'b1;
    pll_div       = 6'd6;
    test_mode     = unknown_mode ? 1'bx : 1'b0;
    scan_enable   = 1'b0;
    scan_in       = '0;
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;

    // PLL lock, then both domain resets
    repeat (6) @(posedge pll_ref_clk);
    #1.0;
    pll_reset = 1'b0;
    waited = 0;
    while (pll_lock !== 1'b1 && waited < 48) begin
      @(posedge pll_ref_clk);
      waited = waited + 1;
    end
    if (pll_lock !== 1'b1) begin
      $display("FOURSTATE FAIL: pll_lock is %b after the PLL reset", pll_lock);
      $finish;
    end
    #40.0;
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    // Settle, then check every core cycle
    #40.0;
    repeat (200) begin
      #0.5333;
      checked = checked + 1;
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors <= 4) begin
          $display("unknown control output at %0.3f ns: in_ready %b out_valid %b out_last %b out_tag %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b pll_lock %b clk_out %b aclk_out %b",
                   $realtime, in_ready, out_valid, out_last, out_tag, s_axi_awready, s_axi_wready, s_axi_bvalid,
                   s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, pll_lock, clk_out, aclk_out);
        end
      end
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS: %0d samples", checked);
    end
    else begin
      $display("FOURSTATE FAIL: %0d of %0d samples with an unknown control output", errors, checked);
    end
    $finish;
  end

endmodule
