// -----------------------------------------------------------------------------
// wme_tb.sv
// Self-checking top-level testbench of wme_top
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module wme_tb;

  localparam int BEAT_LIMIT = 8192;

  // Register map
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_RSTAT  = 12'h004;
  localparam logic [11:0] ADDR_CTRL   = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_PROG   = 12'h018;
  localparam logic [11:0] ADDR_SKEW   = 12'h01C;
  localparam logic [11:0] ADDR_SEGLEN = 12'h020;
  localparam logic [11:0] ADDR_OPLIST = 12'h800;
  localparam logic [31:0] ID_VALUE    = 32'h574D_4501;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Operation codes and operand kinds
  localparam int OP_NOP   = 0;
  localparam int OP_ADD   = 1;
  localparam int OP_DIVT  = 4;
  localparam int OP_DIVY  = 5;
  localparam int OP_DIVQ  = 6;
  localparam int OP_INTEG = 7;
  localparam int OP_DERIV = 8;
  localparam int DST_REG  = 1;
  localparam int DST_BANK = 2;
  localparam int DST_EMIT = 3;
  localparam int SRC_REG  = 0;
  localparam int SRC_INA  = 1;
  localparam int SRC_INB  = 2;
  localparam int SRC_BANK = 3;
  localparam int SRC_IMM  = 4;

  // Driver and monitor modes
  localparam int GAP_NONE      = 0;
  localparam int GAP_RANDOM    = 1;
  localparam int GAP_SCHEDULE  = 2;
  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;

  // Limits
  localparam int RESULTS_PER_KCYCLE_MIN = 3990;
  localparam int ADD_LATENCY_MAX        = 16;
  localparam int CORE_RESET_CYCLES      = 16;
  localparam int AXI_RESET_CYCLES       = 8;
  localparam int PLL_RESET_CYCLES       = 4;
  localparam int RESET_REACH_EDGES      = 4;
  localparam int LOCK_REF_CYCLES        = 32;

  // ---------------------------------------------------------------------------
  // Design and pins
  // ---------------------------------------------------------------------------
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

  // ---------------------------------------------------------------------------
  // Clocks and cycle counters
  // ---------------------------------------------------------------------------
  real ref_period;
  bit  ref_running;

  initial begin
    pll_ref_clk = 1'b0;
    ref_running = 1'b1;
    ref_period  = 6.4;
    if (!$value$plusargs("period_ns=%f", ref_period)) begin
      ref_period = 6.4;
    end

    // A lane run passes the core clock's period, six times the reference's rate
    if (ref_period < 3.2) begin
      ref_period = 6.0 * ref_period;
    end

    forever begin
      #(ref_period / 2.0);
      pll_ref_clk = ref_running ? !pll_ref_clk : 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0;
      scan_clk = !scan_clk;
    end
  end

  int unsigned cycle;
  int unsigned acycle;

  initial begin
    cycle  = 0;
    acycle = 0;
  end

  always @(posedge clk_out) begin
    cycle <= cycle + 1;
  end

  always @(posedge aclk_out) begin
    acycle <= acycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Bus master, driver and monitor
  // ---------------------------------------------------------------------------
  wme_tb_axi axi (
    .aclk    (aclk_out),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .awaddr  (s_axi_awaddr),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .bresp   (s_axi_bresp),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .araddr  (s_axi_araddr),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp)
  );

  wme_tb_ingress #(.BEAT_LIMIT(BEAT_LIMIT)) ingress (
    .clk      (clk_out),
    .cycle    (cycle),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .in_last  (in_last)
  );

  wme_tb_egress #(.BEAT_LIMIT(BEAT_LIMIT)) egress (
    .clk       (clk_out),
    .cycle     (cycle),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .out_tag   (out_tag)
  );

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------
  int    errors;
  int    shown;
  string test_name;
  string case_root;

  initial begin
    errors = 0;
    shown  = 0;
  end

  task automatic fail(input string text);
    errors++;
    if (shown < 6) begin
      $display("MISMATCH %s: %s", test_name, text);
      shown++;
    end
  endtask

  task automatic finish_run();
    int total;
    total = errors + axi.errors + egress.errors;
    $display("%s: %0d beats in, %0d beats out, %0d AXI writes, %0d AXI reads, %0d core cycles, %0d aclk_out edges checked",
             test_name, ingress.accepted_total, egress.received_total, axi.write_count, axi.read_count, cycle,
             aclk_edges_checked);
    if (total == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, total);
    end
    $finish;
  endtask

  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog expired at %0.1f ns", $realtime));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Port checks while a domain is in reset or the PLL is unlocked
  // ---------------------------------------------------------------------------
  bit core_quiet;
  bit axi_quiet;
  bit unlocked_quiet;

  initial begin
    core_quiet     = 1'b0;
    axi_quiet      = 1'b0;
    unlocked_quiet = 1'b0;
  end

  always @(posedge clk_out) begin
    #0.2;
    if (core_quiet && (in_ready || out_valid)) begin
      fail($sformatf("in_ready %0d out_valid %0d in core reset at cycle %0d", in_ready, out_valid, cycle));
    end
  end

  always @(posedge aclk_out) begin
    #0.2;
    if (axi_quiet && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
      fail($sformatf("AXI ready or valid output high in AXI reset at aclk cycle %0d", acycle));
    end
  end

  function automatic bit any_handshake_high();
    return in_ready || out_valid || s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid;
  endfunction

  always @(in_ready or out_valid or s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid) begin
    if (unlocked_quiet && any_handshake_high()) begin
      fail($sformatf("handshake output high while unlocked at %0.3f ns", $realtime));
    end
  end

  always @(posedge pll_lock) begin
    unlocked_quiet = 1'b0;
  end

  // After a relock both domains take a reset edge before the handshake
  // outputs open, so the first four edges of clk_out show them low
  bit relock_watch;

  initial begin
    relock_watch = 1'b0;
  end

  always @(posedge pll_lock) begin
    if (relock_watch) begin
      for (int edge_count = 1; edge_count <= 4; edge_count++) begin
        @(posedge clk_out);
        #0.2;
        if (any_handshake_high()) begin
          fail($sformatf("handshake output high at clk_out edge %0d after the relock", edge_count));
        end
      end
      relock_watch = 1'b0;
    end
  end

  // With the PLL locked, a pin reset changes the handshake outputs only at a
  // clock edge: in_ready and out_valid at clk_out, the AXI outputs at aclk_out
  realtime core_edge_time;
  realtime axi_edge_time;

  initial begin
    core_edge_time = 0.0;
    axi_edge_time  = 0.0;
  end

  always @(posedge clk_out) begin
    core_edge_time = $realtime;
  end

  always @(posedge aclk_out) begin
    axi_edge_time = $realtime;
  end

  always @(in_ready or out_valid) begin
    if (pll_lock && !test_mode && $realtime > core_edge_time + 0.01) begin
      fail($sformatf("in_ready or out_valid changed %0.3f ns after a clk_out edge", $realtime - core_edge_time));
    end
  end

  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid) begin
    if (pll_lock && !test_mode && $realtime > axi_edge_time + 0.01) begin
      fail($sformatf("AXI handshake output changed %0.3f ns after an aclk_out edge", $realtime - axi_edge_time));
    end
  end

  // Egress flags read zero without a beat. The check waits for the first
  // reset, and skips the unlocked time and the first edges after a relock,
  // before the core reset has cleared the state held while the clock stopped.
  bit flags_check = 1'b0;
  int edges_since_lock;

  always @(posedge clk_out or negedge pll_lock) begin
    if (!pll_lock) begin
      edges_since_lock = 0;
    end else begin
      edges_since_lock++;
      #0.2;
      if (flags_check && edges_since_lock > 8 && !out_valid && (out_last !== 1'b0 || out_tag !== 2'd0)) begin
        fail($sformatf("out_last %b and out_tag %b while out_valid is low", out_last, out_tag));
      end
    end
  end

  always @(posedge clk_out or posedge aclk_out) begin
    if (unlocked_quiet) begin
      fail($sformatf("forwarded clock edge while unlocked at %0.3f ns", $realtime));
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarded clocks
  // ---------------------------------------------------------------------------
  localparam real EDGE_TOLERANCE = 0.01;

  int      edges_since_aclk;
  bit      aclk_since_lock;
  realtime aclk_rise_time;
  realtime aclk_fall_time;
  bit      aclk_fall_valid;
  int      aclk_edges_checked;

  initial begin
    edges_since_aclk   = 0;
    aclk_since_lock    = 1'b0;
    aclk_rise_time     = 0.0;
    aclk_fall_time     = 0.0;
    aclk_fall_valid    = 1'b0;
    aclk_edges_checked = 0;
  end

  function automatic real clk_period();
    return ref_period / real'(pll_div);
  endfunction

  function automatic bit far_from(input realtime value, input real target);
    return value < target - EDGE_TOLERANCE || value > target + EDGE_TOLERANCE;
  endfunction

  function automatic bit clocks_functional();
    return pll_lock === 1'b1 && test_mode === 1'b0;
  endfunction

  always @(posedge pll_lock or negedge pll_lock) begin
    edges_since_aclk = 0;
    aclk_since_lock  = 1'b0;
    aclk_fall_valid  = 1'b0;
  end

  // aclk_out rises on every other clk_out edge, the first time on the second
  // clk_out edge after lock
  always @(posedge clk_out) begin
    if (clocks_functional()) begin
      edges_since_aclk++;
      #0.02;
      if (edges_since_aclk == 3) begin
        fail($sformatf("third clk_out edge without an aclk_out edge at %0.3f ns", $realtime));
      end
    end
  end

  // The check waits 1 ps, so a lock that falls with the edge stops it
  always @(posedge aclk_out) begin
    if (clocks_functional()) begin
      aclk_rise_time = $realtime;
      #0.001;
      if (clocks_functional()) begin
        aclk_edges_checked++;
        if (core_edge_time != aclk_rise_time || clk_out !== 1'b1) begin
          fail($sformatf("aclk_out rose at %0.3f ns without a clk_out rising edge", aclk_rise_time));
        end
        if (edges_since_aclk != 2) begin
          fail($sformatf("%s aclk_out edge on clk_out edge %0d %s, expected the second", aclk_since_lock ? "an" : "the first",
                         edges_since_aclk, aclk_since_lock ? "after the last one" : "after lock"));
        end
        if (aclk_fall_valid && far_from(aclk_rise_time - aclk_fall_time, 1.5 * clk_period())) begin
          fail($sformatf("aclk_out low for %0.3f ns, expected %0.3f ns", aclk_rise_time - aclk_fall_time, 1.5 * clk_period()));
        end
        aclk_since_lock  = 1'b1;
        edges_since_aclk = 0;
      end
    end
  end

  always @(negedge aclk_out) begin
    #0.001;
    if (clocks_functional() && aclk_since_lock) begin
      aclk_fall_time = $realtime - 0.001;
      aclk_fall_valid = 1'b1;
      if (far_from(aclk_fall_time - aclk_rise_time, 0.5 * clk_period())) begin
        fail($sformatf("aclk_out high for %0.3f ns, expected %0.3f ns", aclk_fall_time - aclk_rise_time, 0.5 * clk_period()));
      end
    end
  end

  // In test mode clk_out and aclk_out follow scan_clk edge for edge. The
  // bench switches test_mode only while scan_clk and both clocks are low.
  int scan_edges;
  int scan_core_edges;
  int scan_axi_edges;

  initial begin
    scan_edges      = 0;
    scan_core_edges = 0;
    scan_axi_edges  = 0;
  end

  always @(posedge test_mode) begin
    scan_edges      = 0;
    scan_core_edges = 0;
    scan_axi_edges  = 0;
  end

  always @(posedge scan_clk) begin
    scan_edges += int'(test_mode === 1'b1);
  end

  always @(posedge clk_out) begin
    scan_core_edges += int'(test_mode === 1'b1);
  end

  always @(posedge aclk_out) begin
    scan_axi_edges += int'(test_mode === 1'b1);
  end

  always @(scan_clk or clk_out or aclk_out) begin
    if (test_mode === 1'b1) begin
      #0.01;
      if (test_mode === 1'b1 && (clk_out !== scan_clk || aclk_out !== scan_clk)) begin
        fail($sformatf("test mode: scan_clk %b, clk_out %b, aclk_out %b at %0.3f ns", scan_clk, clk_out, aclk_out, $realtime));
      end
    end
  end

  always @(negedge test_mode) begin
    if (scan_core_edges != scan_edges || scan_axi_edges != scan_edges) begin
      fail($sformatf("test mode: %0d scan_clk edges, %0d clk_out edges, %0d aclk_out edges",
                     scan_edges, scan_core_edges, scan_axi_edges));
    end
  end

  // ---------------------------------------------------------------------------
  // FP32 helpers
  // ---------------------------------------------------------------------------

  // value * 2^scale rounded to FP32, ties to even, flushed and saturated
  function automatic logic [31:0] fp32_of_scaled(input longint value, input int scale);
    logic              sign;
    longint unsigned   magnitude;
    longint unsigned   mantissa;
    longint unsigned   remainder;
    longint unsigned   half;
    int                msb;
    int                shift;
    int                biased;
    if (value == 0) begin
      return 32'h0000_0000;
    end
    sign      = (value < 0);
    magnitude = sign ? longint'(-value) : longint'(value);
    msb       = 63;
    while (!magnitude[msb]) begin
      msb--;
    end
    biased = msb + scale + 127;
    if (msb > 23) begin
      shift     = msb - 23;
      mantissa  = magnitude >> shift;
      remainder = magnitude & ((64'd1 << shift) - 64'd1);
      half      = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && mantissa[0])) begin
        mantissa++;
      end
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        biased++;
      end
    end
    else begin
      mantissa = magnitude << (23 - msb);
    end
    if (biased >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (biased <= 0) begin
      return {sign, 31'd0};
    end
    return {sign, biased[7:0], mantissa[22:0]};
  endfunction

  function automatic logic [31:0] fp32_of_int(input int value);
    return fp32_of_scaled(longint'(value), 0);
  endfunction

  function automatic bit fp32_is_nan(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic bit fp32_is_inf(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  function automatic bit fp32_is_zero(input logic [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  function automatic real real_of_fp32(input logic [31:0] x);
    real magnitude;
    if (x[30:23] == 8'h00) begin
      return 0.0;
    end
    magnitude = (1.0 + real'(x[22:0]) / 8388608.0) * (2.0 ** (real'(x[30:23]) - 127.0));
    return x[31] ? -magnitude : magnitude;
  endfunction

  // Unit in the last place of FP32 at the magnitude of a nonzero real
  function automatic real fp32_ulp(input real value);
    logic [63:0] bits;
    int          exponent;
    bits     = $realtobits(value);
    exponent = int'(bits[62:52]) - 1023;
    return 2.0 ** (real'(exponent) - 23.0);
  endfunction

  // Quotient a / b against the rules of the divide steps and the exact quotient
  function automatic string divide_error(input logic [31:0] a, input logic [31:0] b, input logic [31:0] q);
    logic sign;
    real  exact;
    real  magnitude;
    real  got;
    sign = a[31] ^ b[31];
    if (fp32_is_nan(a) || fp32_is_nan(b) || (fp32_is_zero(a) && fp32_is_zero(b)) || (fp32_is_inf(a) && fp32_is_inf(b))) begin
      return (q == 32'h7FC0_0000) ? "" : "expected NaN 7fc00000";
    end
    if (fp32_is_zero(b) || fp32_is_inf(a)) begin
      return (q == {sign, 8'hFF, 23'd0}) ? "" : "expected infinity";
    end
    if (fp32_is_inf(b) || fp32_is_zero(a)) begin
      return (q == {sign, 31'd0}) ? "" : "expected zero";
    end
    exact     = real_of_fp32(a) / real_of_fp32(b);
    magnitude = (exact < 0.0) ? -exact : exact;
    if (magnitude > 2.0 ** 128) begin
      return (q == {sign, 8'hFF, 23'd0}) ? "" : "expected infinity on overflow";
    end
    if (magnitude < (2.0 ** -126) * (1.0 - 2.0 ** -22)) begin
      return (q == {sign, 31'd0}) ? "" : "expected zero on underflow";
    end
    if (magnitude >= 2.0 ** 128 - 2.0 ** 104 && fp32_is_inf(q) && q[31] == sign) begin
      return "";
    end
    if (magnitude < 2.0 ** -126 && fp32_is_zero(q) && q[31] == sign) begin
      return "";
    end
    if (fp32_is_nan(q) || fp32_is_inf(q) || q[31] != sign) begin
      return "expected a finite quotient of the right sign";
    end
    got = real_of_fp32(q);
    if ((got - exact > fp32_ulp(exact)) || (exact - got > fp32_ulp(exact))) begin
      return $sformatf("more than one ulp from %g", exact);
    end
    return "";
  endfunction

  // ---------------------------------------------------------------------------
  // Micro-operation assembly
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] uop(input int opcode, input bit consume, input bit last, input int blk,
                                      input int dkind, input int didx, input int akind, input int aidx,
                                      input int bkind, input int bidx, input logic [31:0] field);
    logic [63:0] word;
    word        = '0;
    word[63:60] = 4'(opcode);
    word[59]    = consume;
    word[58]    = last;
    word[57:56] = 2'(blk);
    word[53:52] = 2'(dkind);
    word[51:47] = 5'(didx);
    word[46:45] = 2'(akind);
    word[44:40] = 5'(aidx);
    word[39:37] = 3'(bkind);
    word[36:32] = 5'(bidx);
    word[31:0]  = field;
    return word;
  endfunction

  function automatic logic [31:0] bank_field(input int bank, input int offset);
    return {2'(bank), 1'b0, 8'(offset), 21'd0};
  endfunction

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] response;
    axi.write(address, data, 4'hF, response);
    if (response !== want) begin
      fail($sformatf("write 0x%08h to 0x%03h: response %0d, expected %0d", data, address, response, want));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] response;
    axi.read(address, data, response);
    if (response !== want) begin
      fail($sformatf("read of 0x%03h: response %0d, expected %0d", address, response, want));
    end
    if (response == SLVERR && data !== 32'd0) begin
      fail($sformatf("read of 0x%03h: data 0x%08h with SLVERR", address, data));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", address, data, value, mask));
    end
  endtask

  task automatic write_entry(input int index, input logic [63:0] entry, input logic [1:0] want = OKAY);
    reg_write(ADDR_OPLIST + 12'(8 * index), entry[31:0], want);
    reg_write(ADDR_OPLIST + 12'(8 * index + 4), entry[63:32], want);
  endtask

  task automatic expect_entry(input int index, input logic [63:0] entry);
    reg_expect(ADDR_OPLIST + 12'(8 * index), 32'hFFFF_FFFF, entry[31:0]);
    reg_expect(ADDR_OPLIST + 12'(8 * index + 4), 32'hFFFF_FFFF, entry[63:32]);
  endtask

  // Clear RUN and wait until the engine is idle
  task automatic stop_run();
    logic [31:0] status;
    int          polls;
    reg_write(ADDR_CTRL, 32'd0);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 300);
    if (status[0]) begin
      fail("STATUS.BUSY still set after RUN was cleared");
    end
  endtask

  // Wait until the core domain reports that it is out of reset
  task automatic wait_core_ready();
    logic [31:0] rstat;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_RSTAT, rstat);
      polls++;
    end while (rstat[0] && polls < 100);
    if (rstat[0]) begin
      fail("RSTAT still reports the core domain in reset");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  logic [31:0]  cfg_words   [0:3];
  logic [31:0]  count_words [0:1];
  logic [64:0]  prog_words  [0:255];
  logic [131:0] case_in     [0:BEAT_LIMIT-1];
  logic [131:0] case_out    [0:BEAT_LIMIT-1];

  int          cfg_start;
  int          cfg_end;
  logic [10:0] cfg_skew;
  logic [7:0]  cfg_seglen;
  int          in_count;
  int          out_count;
  string       path_list [0:4];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // A line count is confirmed by a sentinel that no case line can hold
  task automatic load_phase(input string name, input int phase, output bit found);
    string base;
    string path;
    int    entries;
    found = 1'b0;
    base  = $sformatf("%s/%s/p%0d", case_root, name, phase);
    path  = {base, "_cfg.hex"};
    if (!file_exists(path)) begin
      if (phase == 0) begin
        fail($sformatf("case file %s is missing", path));
      end
      return;
    end
    foreach (cfg_words[i]) cfg_words[i] = '1;
    foreach (count_words[i]) count_words[i] = '1;
    foreach (prog_words[i]) prog_words[i] = '1;
    foreach (case_in[i]) case_in[i] = '1;
    foreach (case_out[i]) case_out[i] = '1;

    foreach (path_list[i]) path_list[i] = "";
    path_list[0] = path;
    path_list[1] = {base, "_count.hex"};
    path_list[2] = {base, "_prog.hex"};
    path_list[3] = {base, "_in.hex"};
    path_list[4] = {base, "_out.hex"};
    foreach (path_list[i]) begin
      if (!file_exists(path_list[i])) begin
        fail($sformatf("case file %s is missing", path_list[i]));
        return;
      end
    end
    $readmemh(path_list[0], cfg_words);
    $readmemh(path_list[1], count_words);
    $readmemh(path_list[2], prog_words);
    $readmemh(path_list[3], case_in);
    $readmemh(path_list[4], case_out);

    if (cfg_words[3] === '1 || count_words[1] === '1) begin
      fail($sformatf("%s: configuration or count file is short", base));
      return;
    end
    cfg_start  = int'(cfg_words[0][7:0]);
    cfg_end    = int'(cfg_words[1][7:0]);
    cfg_skew   = cfg_words[2][10:0];
    cfg_seglen = cfg_words[3][7:0];
    in_count   = int'(count_words[0]);
    out_count  = int'(count_words[1]);
    entries    = cfg_end - cfg_start + 1;
    if (entries < 1 || in_count < 1 || in_count >= BEAT_LIMIT || out_count >= BEAT_LIMIT) begin
      fail($sformatf("%s: unusable sizes (entries %0d, beats %0d in, %0d out)", base, entries, in_count, out_count));
      return;
    end
    if (prog_words[entries - 1][64] || (entries < 256 && !prog_words[entries][64])) begin
      fail($sformatf("%s: operation list file does not hold %0d entries", base, entries));
      return;
    end
    if (case_in[in_count - 1][131:129] != 3'b000 || case_in[in_count][131:129] != 3'b111) begin
      fail($sformatf("%s: input file does not hold %0d beats", base, in_count));
      return;
    end
    if ((out_count > 0 && case_out[out_count - 1][130]) || !case_out[out_count][130]) begin
      fail($sformatf("%s: output file does not hold %0d beats", base, out_count));
      return;
    end
    if (!case_in[in_count - 1][128]) begin
      fail($sformatf("%s: the last input beat does not close a record", base));
      return;
    end

    for (int i = 0; i < in_count; i++) begin
      ingress.beats[i] = case_in[i];
    end
    for (int i = 0; i < out_count; i++) begin
      egress.expected[i] = case_out[i];
    end
    found = 1'b1;
  endtask

  // Operation list, PROG, SKEW and SEGLEN of the loaded phase
  task automatic configure_phase();
    for (int n = cfg_start; n <= cfg_end; n++) begin
      write_entry(n, prog_words[n - cfg_start][63:0]);
    end
    reg_write(ADDR_PROG, {16'd0, 8'(cfg_end), 8'(cfg_start)});
    reg_write(ADDR_SKEW, {21'd0, cfg_skew});
    reg_write(ADDR_SEGLEN, {24'd0, cfg_seglen});
  endtask

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------
  task automatic wait_cycles(input int number);
    repeat (number) @(posedge clk_out);
  endtask

  // Stream beats 0 to beat_number - 1 and expect out_number beats
  task automatic stream(input int beat_number, input int out_number);
    int          idle;
    int          last_accepted;
    int          last_received;
    ingress.start(beat_number);
    egress.expect_beats(out_number);
    idle          = 0;
    last_accepted = 0;
    last_received = 0;
    while (!(ingress.done() && egress.done())) begin
      @(posedge clk_out);
      if (ingress.accepted != last_accepted || egress.received != last_received) begin
        idle = 0;
      end
      else begin
        idle++;
      end
      last_accepted = ingress.accepted;
      last_received = egress.received;
      if (idle > 4000) begin
        fail($sformatf("traffic stalled: %0d of %0d beats accepted, %0d of %0d beats received",
                       ingress.accepted, beat_number, egress.received, out_number));
        ingress.stop();
        break;
      end
    end
    wait_cycles(40);
  endtask

  // Run one phase of a case with the given ingress gaps and back-pressure
  bit running;

  initial begin
    running = 1'b0;
  end

  task automatic run_phase(input string name, input int phase, input int gap_mode, input int gap_max,
                           input int ready_mode, input int ready_percent, output bit found);
    load_phase(name, phase, found);
    if (!found) begin
      return;
    end
    if (running) begin
      stop_run();
    end
    configure_phase();
    reg_write(ADDR_CTRL, 32'd1);
    running              = 1'b1;
    ingress.gap_mode     = gap_mode;
    ingress.gap_max      = gap_max;
    egress.ready_mode    = ready_mode;
    egress.ready_percent = ready_percent;
    stream(in_count, out_count);
  endtask

  task automatic run_case(input string name, input int gap_mode, input int gap_max,
                          input int ready_mode, input int ready_percent);
    bit found;
    int phase;
    phase = 0;
    do begin
      run_phase(name, phase, gap_mode, gap_max, ready_mode, ready_percent, found);
      phase++;
    end while (found);
  endtask

  // Samples of the loaded phase after deskew, lane order within each block
  int aligned_a [0:4*BEAT_LIMIT-1];
  int aligned_b [0:4*BEAT_LIMIT-1];

  task automatic align_samples();
    int first;
    int skew;
    int delay_a;
    int delay_b;
    int samples;
    int source;
    skew    = int'($signed(cfg_skew));
    delay_a = (skew < 0) ? -skew : 0;
    delay_b = (skew > 0) ? skew : 0;
    first   = 0;
    for (int beat = 0; beat < in_count; beat++) begin
      if (case_in[beat][128]) begin
        samples = 4 * (beat - first + 1);
        for (int n = 0; n < samples; n++) begin
          source = n - delay_a;
          aligned_a[4 * first + n] = (source < 0) ? 0 : int'($signed(case_in[first + source / 4][32 * (source % 4) +: 16]));
          source = n - delay_b;
          aligned_b[4 * first + n] = (source < 0) ? 0 : int'($signed(case_in[first + source / 4][32 * (source % 4) + 16 +: 16]));
        end
        first = beat + 1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Start-up
  // ---------------------------------------------------------------------------
  task automatic wait_lock();
    int waited;
    waited = 0;
    while (!pll_lock && waited < LOCK_REF_CYCLES + 16) begin
      @(posedge pll_ref_clk);
      waited++;
    end
    if (!pll_lock) begin
      fail($sformatf("no lock %0d reference cycles after the PLL reset", waited));
    end
  endtask

  // Wait for the forwarded clock, bounded in time since it may never start
  task automatic wait_clock();
    int unsigned start;
    start = cycle;
    for (int i = 0; i < 400 && cycle < start + 4; i++) begin
      #1.0;
    end
    if (cycle < start + 4) begin
      fail("clk_out does not run after lock");
      finish_run();
    end
  endtask

  task automatic power_up();
    pll_reset   = 1'b1;
    pll_enable  = 1'b1;
    pll_div     = 6'd6;
    rst_n       = 1'b0;
    axi_rst_n   = 1'b0;
    repeat (6) @(posedge pll_ref_clk);
    #1.0;
    pll_reset = 1'b0;
    wait_lock();
    wait_clock();
    wait_cycles(2 * CORE_RESET_CYCLES);
    #0.3;
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    flags_check = 1'b1;
    wait_core_ready();
  endtask

  // ---------------------------------------------------------------------------
  // workload: sustained add and multiply throughput
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    bit          found;
    int          low;
    int          high;
    int unsigned span;
    int          rate;
    run_phase("workload", 0, GAP_NONE, 0, READY_ALWAYS, 100, found);
    if (!found) begin
      return;
    end
    if (out_count < 256) begin
      fail("workload case too short for a throughput figure");
      return;
    end
    low  = 64;
    high = out_count - 65;
    span = egress.appear_cycle[high] - egress.appear_cycle[low];
    rate = (span == 0) ? 0 : int'((64'd4000 * 64'(high - low)) / 64'(span));
    $display("workload: %0d beats over the steady part in %0d cycles", high - low, span);
    $display("FIGURE results_per_kcycle %0d", rate);
    if (rate < RESULTS_PER_KCYCLE_MIN) begin
      fail($sformatf("results_per_kcycle %0d below %0d", rate, RESULTS_PER_KCYCLE_MIN));
    end
  endtask

  // ---------------------------------------------------------------------------
  // latency: single add from the west port to the east port
  // ---------------------------------------------------------------------------
  task automatic schedule_latency_gaps(input int number);
    int sweep [0:20] = '{300, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 16, 20, 25, 32, 50, 64, 100, 200, 300};
    int pattern [0:4] = '{40, 1, 0, 1, 0};
    for (int k = 0; k < number; k++) begin
      if (k < 21) begin
        ingress.gap_before[k] = sweep[k];
      end
      else if (k < 51) begin
        ingress.gap_before[k] = pattern[(k - 21) % 5];
      end
      else if (k < 81) begin
        ingress.gap_before[k] = (k == 51) ? 40 : 0;
      end
      else if (k % 16 == 0) begin
        ingress.gap_before[k] = 60;
      end
      else begin
        ingress.gap_before[k] = $urandom_range(12, 0);
      end
    end
  endtask

  task automatic test_latency();
    bit          found;
    int          worst;
    int          best;
    int          latency;
    int          pattern [0:4] = '{0, 2, 3, 5, 6};
    load_phase("latency", 0, found);
    if (!found) begin
      return;
    end
    if (in_count != out_count) begin
      fail("latency case does not give one result beat for each beat");
      return;
    end
    configure_phase();
    reg_write(ADDR_CTRL, 32'd1);
    running = 1'b1;
    schedule_latency_gaps(in_count);
    ingress.gap_mode  = GAP_SCHEDULE;
    egress.ready_mode = READY_ALWAYS;
    stream(in_count, out_count);
    if (egress.received != out_count) begin
      return;
    end
    worst = 0;
    best  = 1 << 30;
    for (int k = 0; k < in_count; k++) begin
      latency = int'(egress.appear_cycle[k] - ingress.accept_cycle[k]);
      worst   = (latency > worst) ? latency : worst;
      best    = (latency < best) ? latency : best;
    end
    $display("latency: %0d beats, %0d to %0d cycles from acceptance to the east port", in_count, best, worst);
    for (int group = 21; group < 51; group += 5) begin
      for (int k = 0; k < 5; k++) begin
        if (ingress.accept_cycle[group + k] - ingress.accept_cycle[group] != pattern[k]) begin
          fail($sformatf("beat %0d accepted at cycle %0d of its group, expected %0d", group + k,
                         ingress.accept_cycle[group + k] - ingress.accept_cycle[group], pattern[k]));
        end
      end
    end
    $display("FIGURE add_latency_cycles %0d", worst);
    if (worst > ADD_LATENCY_MAX) begin
      fail($sformatf("add_latency_cycles %0d above %0d", worst, ADD_LATENCY_MAX));
    end
  endtask

  // ---------------------------------------------------------------------------
  // divide: rate, accuracy against the exact quotient, short records
  // ---------------------------------------------------------------------------
  task automatic test_divide();
    bit          found;
    int          first;
    int          blocks;
    int          passes;
    int unsigned span;
    int unsigned allowed;
    int          misses;
    string       problem;
    logic [31:0] quotient;
    run_phase("divide", 0, GAP_NONE, 0, READY_ALWAYS, 100, found);
    if (!found || egress.received != out_count) begin
      return;
    end
    if (in_count != out_count) begin
      fail("divide case does not give one quotient beat for each block");
      return;
    end
    align_samples();

    // Accuracy of every quotient
    misses = 0;
    for (int k = 0; k < out_count; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        quotient = egress.received_beat[k][32 * lane +: 32];
        problem  = divide_error(fp32_of_int(aligned_a[4 * k + lane]), fp32_of_int(aligned_b[4 * k + lane]), quotient);
        if (problem != "") begin
          misses++;
          fail($sformatf("block %0d lane %0d: %0d / %0d gave 0x%08h, %s",
                         k, lane, aligned_a[4 * k + lane], aligned_b[4 * k + lane], quotient, problem));
        end
      end
    end
    $display("divide: %0d quotients checked against the exact quotient, %0d outside the bound", 4 * out_count, misses);

    // Rate over the last record, whose length is a multiple of three blocks
    first = in_count - 1;
    while (first > 0 && !case_in[first - 1][128]) begin
      first--;
    end
    blocks = in_count - first;
    passes = blocks / 3;
    if (blocks < 9 || blocks % 3 != 0) begin
      fail($sformatf("last divide record has %0d blocks, not a multiple of three", blocks));
      return;
    end
    span    = egress.appear_cycle[out_count - 1] - egress.appear_cycle[first];
    allowed = 9 * (passes - 1) + 2;
    $display("divide: %0d results of a %0d-block record in %0d cycles, %0d allowed",
             4 * blocks, blocks, span + 1, allowed + 1);
    if (span > allowed) begin
      fail($sformatf("divide rate: %0d blocks took %0d cycles, expected at most %0d", blocks, span + 1, allowed + 1));
    end
  endtask

  // ---------------------------------------------------------------------------
  // divide_limits: divide, add and multiply limit cases, then directed
  // divides of the bench's own
  // ---------------------------------------------------------------------------
  logic [31:0] divide_a [0:39];
  logic [31:0] divide_b [0:39];

  task automatic fill_divide_pairs();
    logic [31:0] pairs [0:59] = '{
      32'h7F00_0000, 32'h7F00_0000,
      32'h3F80_0000, 32'h0000_0000,
      32'hBF80_0000, 32'h0000_0000,
      32'h3F80_0000, 32'h8000_0000,
      32'h0000_0000, 32'h0000_0000,
      32'h4000_0000, 32'h7F80_0000,
      32'h4000_0000, 32'hFF80_0000,
      32'h7F80_0000, 32'h7F80_0000,
      32'h7F80_0000, 32'h4000_0000,
      32'hFF80_0000, 32'h4000_0000,
      32'h7FC0_0000, 32'h3F80_0000,
      32'h3F80_0000, 32'h7FC0_0000,
      32'h3F80_0000, 32'h7F80_0001,
      32'h0080_0000, 32'h4480_0000,
      32'h7F00_0000, 32'h0080_0000,
      32'hFF00_0000, 32'h0080_0000,
      32'h4040_0000, 32'h3F80_0000,
      32'h4040_0000, 32'hBF80_0000,
      32'h3F80_0000, 32'h0080_0000,
      32'h3F80_0000, 32'h4040_0000,
      32'h4000_0000, 32'h4040_0000,
      32'h4120_0000, 32'h40E0_0000,
      32'h4049_0FDB, 32'h402D_F854,
      32'h3F80_0000, 32'h0000_0001,
      32'h0000_0000, 32'hC0A0_0000,
      32'h3F80_0000, 32'h3FFF_FFFF,
      32'h3FFF_FFFF, 32'h3F80_0001,
      32'h7F7F_FFFF, 32'h3F80_0000,
      32'h0080_0000, 32'h3F80_0000,
      32'h0080_0000, 32'h3F00_0000
    };
    for (int k = 0; k < 30; k++) begin
      divide_a[k] = pairs[2 * k];
      divide_b[k] = pairs[2 * k + 1];
    end
    for (int k = 30; k < 40; k++) begin
      divide_a[k] = {1'($urandom), 8'($urandom_range(167, 87)), 23'($urandom)};
      divide_b[k] = {1'($urandom), 8'($urandom_range(167, 87)), 23'($urandom)};
    end
  endtask

  // Four divides per pass, each a = 0 + immediate, t, y and an emitted q,
  // in registers 0 to 11 so that the smallest register file holds them.
  // Back to back, y and q take t and y from the result port. Spaced by three
  // NOPs, they are issued four cycles after the write and read all 40 bits of
  // t and y from the register file instead.
  task automatic run_divide_group(input int group, input bit spaced);
    int          base;
    int          entry;
    int          pair;
    logic [31:0] quotient;
    string       problem;
    base  = spaced ? 150 : 100;
    entry = base;
    if (running) begin
      stop_run();
    end
    for (int k = 0; k < 4; k++) begin
      pair = 4 * group + k;
      write_entry(entry, uop(OP_ADD, k == 0, 1'b0, 0, DST_REG, 3 * k, SRC_INA, 0, SRC_IMM, 0, divide_a[pair]));
      write_entry(entry + 1, uop(OP_DIVT, 1'b0, 1'b0, 0, DST_REG, 3 * k + 1, SRC_INA, 0, SRC_IMM, 0, divide_b[pair]));
      entry += 2;
      if (spaced) begin
        write_nops(entry, 3);
        entry += 3;
      end
      write_entry(entry, uop(OP_DIVY, 1'b0, 1'b0, 0, DST_REG, 3 * k + 2, SRC_REG, 3 * k + 1, SRC_IMM, 0, divide_b[pair]));
      entry += 1;
      if (spaced) begin
        write_nops(entry, 3);
        entry += 3;
      end
      write_entry(entry, uop(OP_DIVQ, 1'b0, 1'b1, 0, DST_EMIT, k % 4, SRC_REG, 3 * k, SRC_REG, 3 * k + 2, 32'd0));
      entry += 1;
    end
    reg_write(ADDR_PROG, {16'd0, 8'(entry - 1), 8'(base)});
    reg_write(ADDR_SKEW, 32'd0);
    reg_write(ADDR_CTRL, 32'd1);
    running = 1'b1;

    // One zero beat, so input A of slot 0 is +0 in every lane
    ingress.beats[0]  = {4'h1, 128'd0};
    ingress.gap_mode  = GAP_NONE;
    egress.ready_mode = READY_ALWAYS;
    stream(1, 4);
    for (int k = 0; k < 4 && k < egress.received; k++) begin
      pair = 4 * group + k;
      if (egress.received_beat[k][131:128] != {2'b10, 2'(k % 4)}) begin
        fail($sformatf("divide 0x%08h / 0x%08h: out_last and out_tag 0x%01h", divide_a[pair], divide_b[pair],
                       egress.received_beat[k][131:128]));
      end
      for (int lane = 0; lane < 4; lane++) begin
        quotient = egress.received_beat[k][32 * lane +: 32];
        problem  = divide_error(divide_a[pair], divide_b[pair], quotient);
        if (problem != "") begin
          fail($sformatf("divide 0x%08h / 0x%08h lane %0d gave 0x%08h, %s%s", divide_a[pair], divide_b[pair], lane,
                         quotient, problem, spaced ? " (operands from the register file)" : ""));
        end
      end
    end
  endtask

  task automatic write_nops(input int first, input int number);
    for (int n = 0; n < number; n++) begin
      write_entry(first + n, uop(OP_NOP, 1'b0, 1'b0, 0, 0, 0, SRC_INA, 0, SRC_INB, 0, 32'd0));
    end
  endtask

  task automatic test_divide_limits();
    run_case("divide_limits", GAP_RANDOM, 3, READY_ALWAYS, 100);
    run_case("add_limits", GAP_RANDOM, 3, READY_RANDOM, 80);
    run_case("mul_carries", GAP_RANDOM, 3, READY_RANDOM, 80);
    fill_divide_pairs();

    // The quotient check judges these beats, not the expected store
    egress.compare = 1'b0;
    for (int group = 0; group < 10; group++) begin
      run_divide_group(group, 1'b0);
    end
    egress.compare = 1'b1;
    $display("divide_limits: 40 directed and random divides checked against the exact quotient");

    fill_seed_divisors();
    egress.compare = 1'b0;
    for (int group = 0; group < 5; group++) begin
      run_seed_group(group);
    end
    egress.compare = 1'b1;
    $display("divide_limits: t and y of 40 divisors checked bit for bit");

    egress.compare = 1'b0;
    for (int group = 0; group < 10; group++) begin
      run_divide_group(group, 1'b1);
    end
    egress.compare = 1'b1;
    $display("divide_limits: 40 divides with t and y read from the register file");
  endtask

  // ---------------------------------------------------------------------------
  // Divide steps bit for bit
  // ---------------------------------------------------------------------------
  // The quotient check cannot see a seed a few units off, since the Newton
  // step squares the error away, so t and y are emitted and compared exactly
  logic [31:0] seed_divisors [0:39];

  task automatic fill_seed_divisors();
    logic [31:0] directed [0:7] = '{
      32'h3F80_0000, 32'h3FFF_FFFF, 32'hC049_0FDB, 32'h3F80_0001,
      32'h0000_0000, 32'h8040_0000, 32'h7F80_0000, 32'h7FC0_0000
    };
    foreach (directed[k]) begin
      seed_divisors[k] = directed[k];
    end
    for (int k = 8; k < 40; k++) begin
      seed_divisors[k] = {1'($urandom), 8'($urandom_range(254, 1)), 23'($urandom)};
    end
  endtask

  function automatic bit fp32_is_normal(input logic [31:0] x);
    return x[30:23] != 8'h00 && x[30:23] != 8'hFF;
  endfunction

  // y0 in units of 2^-24
  function automatic longint divide_seed(input logic [31:0] b);
    longint segment;
    longint offset;
    longint base;
    longint slope;
    segment = longint'(b[22:16]);
    offset  = longint'(b[15:6]);
    base    = (longint'(1) << 31) / (128 + segment);
    slope   = base - (longint'(1) << 31) / (129 + segment);
    return base - (slope * offset) / 1024;
  endfunction

  function automatic longint divide_t(input logic [31:0] b);
    if (!fp32_is_normal(b)) begin
      return 0;
    end
    return longint'({1'b1, b[22:0]}) * divide_seed(b) - (longint'(1) << 47);
  endfunction

  function automatic logic [39:0] divide_y(input logic [31:0] b);
    logic [1:0]  kind;
    longint      e;
    logic [63:0] product;
    kind    = fp32_is_normal(b) ? 2'd0 : fp32_is_zero(b) ? 2'd1 : fp32_is_inf(b) ? 2'd2 : 2'd3;
    product = '0;
    if (kind == 2'd0) begin
      e       = divide_t(b) >>> 11;
      product = 64'(divide_seed(b) * ((longint'(1) << 36) - e));
    end
    return {kind, b[31], b[30:23], product[60:32]};
  endfunction

  // Eight divisors per pass: t into a register and emitted, then y emitted
  task automatic run_seed_group(input int group);
    int          base;
    logic [31:0] divisor;
    logic [39:0] y_value;
    logic [31:0] want;
    logic [31:0] got;
    logic [3:0]  flags;
    base = 120;
    if (running) begin
      stop_run();
    end
    for (int k = 0; k < 8; k++) begin
      divisor = seed_divisors[8 * group + k];
      write_entry(base + 3 * k, uop(OP_DIVT, k == 0, 1'b0, 0, DST_REG, k, SRC_INA, 0, SRC_IMM, 0, divisor));
      write_entry(base + 3 * k + 1, uop(OP_DIVT, 1'b0, 1'b0, 0, DST_EMIT, 0, SRC_INA, 0, SRC_IMM, 0, divisor));
      write_entry(base + 3 * k + 2, uop(OP_DIVY, 1'b0, k == 7, 0, DST_EMIT, 1, SRC_REG, k, SRC_IMM, 0, divisor));
    end
    reg_write(ADDR_PROG, {16'd0, 8'(base + 23), 8'(base)});
    reg_write(ADDR_SKEW, 32'd0);
    reg_write(ADDR_CTRL, 32'd1);
    running = 1'b1;

    ingress.beats[0]  = {4'h1, 128'd0};
    ingress.gap_mode  = GAP_NONE;
    egress.ready_mode = READY_ALWAYS;
    stream(1, 16);
    for (int n = 0; n < 16 && n < egress.received; n++) begin
      divisor = seed_divisors[8 * group + n / 2];
      y_value = divide_y(divisor);
      want    = (n % 2 == 0) ? 32'(divide_t(divisor)) : y_value[31:0];
      flags   = {n == 15, 1'b0, 2'(n % 2)};
      if (egress.received_beat[n][131:128] != flags) begin
        fail($sformatf("divisor 0x%08h: out_last and out_tag 0x%01h, expected 0x%01h", divisor,
                       egress.received_beat[n][131:128], flags));
      end
      for (int lane = 0; lane < 4; lane++) begin
        got = egress.received_beat[n][32 * lane +: 32];
        if (got !== want) begin
          fail($sformatf("divisor 0x%08h lane %0d: %s 0x%08h, expected 0x%08h", divisor, lane,
                         (n % 2 == 0) ? "t" : "y", got, want));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // banks: case file, then alternating bank and register adds without stalls
  // ---------------------------------------------------------------------------
  task automatic test_banks();
    int          beats;
    int          low;
    int          high;
    int unsigned span;
    logic [31:0] word;
    run_case("banks", GAP_RANDOM, 2, READY_RANDOM, 80);

    // Register 5 and bank 1 word 7 hold 1.5
    stop_run();
    write_entry(200, uop(OP_ADD, 1'b1, 1'b0, 0, DST_REG, 5, SRC_INA, 0, SRC_IMM, 0, 32'h3FC0_0000));
    write_entry(201, uop(OP_ADD, 1'b0, 1'b0, 0, DST_BANK, 0, SRC_REG, 5, SRC_INA, 0, bank_field(1, 7)));
    write_entry(202, uop(OP_ADD, 1'b0, 1'b1, 0, DST_EMIT, 3, SRC_REG, 5, SRC_INA, 0, 32'd0));
    reg_write(ADDR_PROG, {16'd0, 8'd202, 8'd200});
    reg_write(ADDR_SKEW, 32'd0);
    reg_write(ADDR_CTRL, 32'd1);
    running              = 1'b1;
    ingress.beats[0]     = {4'h1, 128'd0};
    egress.expected[0]   = {4'b1011, {4{32'h3FC0_0000}}};
    ingress.gap_mode     = GAP_NONE;
    egress.ready_mode    = READY_ALWAYS;
    stream(1, 1);

    // bank 1 word 7 + A, then register 5 + B, both emitted
    stop_run();
    write_entry(210, uop(OP_ADD, 1'b1, 1'b1, 0, DST_EMIT, 0, SRC_BANK, 0, SRC_INA, 0, bank_field(1, 7)));
    write_entry(211, uop(OP_ADD, 1'b0, 1'b1, 0, DST_EMIT, 1, SRC_REG, 5, SRC_INB, 0, 32'd0));
    reg_write(ADDR_PROG, {16'd0, 8'd211, 8'd210});
    reg_write(ADDR_CTRL, 32'd1);
    beats = 96;
    for (int k = 0; k < beats; k++) begin
      ingress.beats[k] = {3'd0, k == beats - 1, $urandom, $urandom, $urandom, $urandom};
      for (int lane = 0; lane < 4; lane++) begin
        word = ingress.beats[k][32 * lane +: 32];
        egress.expected[2 * k][32 * lane +: 32]     = fp32_of_scaled(2 * longint'($signed(word[15:0])) + 3, -1);
        egress.expected[2 * k + 1][32 * lane +: 32] = fp32_of_scaled(2 * longint'($signed(word[31:16])) + 3, -1);
      end
      egress.expected[2 * k][131:128]     = {k == beats - 1, 3'd0};
      egress.expected[2 * k + 1][131:128] = {k == beats - 1, 3'd1};
    end
    stream(beats, 2 * beats);
    if (egress.received != 2 * beats) begin
      return;
    end
    low  = 16;
    high = 2 * beats - 17;
    span = egress.appear_cycle[high] - egress.appear_cycle[low];
    $display("banks: %0d alternating bank and register adds in %0d cycles, %0d stall cycles",
             high - low, span, span - (high - low));
    if (span != high - low) begin
      fail($sformatf("alternating bank and register adds: %0d stall cycles over %0d adds", span - (high - low), high - low));
    end

    // Register 31 reads zero and is not written, source B kind 5 reads +0,
    // and reserved opcodes and NOP emit nothing
    stop_run();
    write_entry(220, uop(OP_ADD, 1'b1, 1'b0, 0, DST_REG, 31, SRC_INA, 0, SRC_IMM, 0, 32'h4000_0000));
    write_entry(221, uop(OP_ADD, 1'b0, 1'b1, 0, DST_EMIT, 2, SRC_REG, 31, SRC_IMM, 0, 32'h3F80_0000));
    write_entry(222, uop(OP_ADD, 1'b0, 1'b1, 0, DST_EMIT, 1, SRC_INA, 0, 5, 0, 32'd0));
    write_entry(223, uop(12, 1'b0, 1'b1, 0, DST_EMIT, 0, SRC_INA, 0, SRC_INB, 0, 32'd0));
    write_entry(224, uop(0, 1'b0, 1'b1, 0, DST_EMIT, 3, SRC_INA, 0, SRC_INB, 0, 32'd0));
    reg_write(ADDR_PROG, {16'd0, 8'd224, 8'd220});
    reg_write(ADDR_CTRL, 32'd1);
    beats = 3;
    for (int k = 0; k < beats; k++) begin
      ingress.beats[k] = {3'd0, k == beats - 1, $urandom, $urandom, $urandom, $urandom};
      egress.expected[2 * k]              = {k == beats - 1, 3'd2, {4{32'h3F80_0000}}};
      egress.expected[2 * k + 1][131:128] = {k == beats - 1, 3'd1};
      for (int lane = 0; lane < 4; lane++) begin
        word = ingress.beats[k][32 * lane +: 32];
        egress.expected[2 * k + 1][32 * lane +: 32] = fp32_of_int(int'($signed(word[15:0])));
      end
    end
    stream(beats, 2 * beats);

    squash_without_stall();
    derivative_bank_hazard();
  endtask

  // A squashed add to register 5 reserves nothing, so the add after it reads
  // register 5 at once and finds 1.5, three issue cycles per pass
  task automatic squash_without_stall();
    int          beats;
    int          low;
    int          high;
    int unsigned span;
    logic [31:0] word;
    stop_run();
    write_entry(230, uop(OP_ADD, 1'b1, 1'b1, 0, DST_EMIT, 0, SRC_INA, 0, SRC_INB, 0, 32'd0));
    write_entry(231, uop(OP_ADD, 1'b0, 1'b0, 1, DST_REG, 5, SRC_INA, 1, SRC_INB, 1, 32'd0));
    write_entry(232, uop(OP_ADD, 1'b0, 1'b1, 0, DST_EMIT, 1, SRC_REG, 5, SRC_INA, 0, 32'd0));
    reg_write(ADDR_PROG, {16'd0, 8'd232, 8'd230});
    reg_write(ADDR_CTRL, 32'd1);
    beats = 64;
    for (int k = 0; k < beats; k++) begin
      ingress.beats[k] = {3'd0, k == beats - 1, $urandom, $urandom, $urandom, $urandom};
      for (int lane = 0; lane < 4; lane++) begin
        word = ingress.beats[k][32 * lane +: 32];
        egress.expected[2 * k][32 * lane +: 32]     = fp32_of_int(int'($signed(word[15:0])) + int'($signed(word[31:16])));
        egress.expected[2 * k + 1][32 * lane +: 32] = fp32_of_scaled(2 * longint'($signed(word[15:0])) + 3, -1);
      end
      egress.expected[2 * k][131:128]     = {k == beats - 1, 3'd0};
      egress.expected[2 * k + 1][131:128] = {k == beats - 1, 3'd1};
    end
    stream(beats, 2 * beats);
    if (egress.received != 2 * beats) begin
      return;
    end
    low  = 8;
    high = beats - 9;
    span = egress.appear_cycle[2 * high] - egress.appear_cycle[2 * low];
    $display("banks: %0d passes with a squashed add in %0d cycles", high - low, span);
    if (span != 3 * (high - low)) begin
      fail($sformatf("passes with a squashed add: %0d cycles for %0d passes, expected %0d", span, high - low, 3 * (high - low)));
    end
  endtask

  // A derivative writes bank 2 and the add two entries later reads it. The
  // read must wait for the write, or it finds the previous block's value.
  task automatic derivative_bank_hazard();
    int          beats;
    int          previous;
    int          sample;
    logic [31:0] word;
    stop_run();
    write_entry(240, uop(OP_DERIV, 1'b1, 1'b0, 0, DST_BANK, 0, SRC_INA, 0, SRC_INB, 0, bank_field(2, 9)));
    write_entry(241, uop(OP_ADD, 1'b0, 1'b0, 0, DST_REG, 8, SRC_INA, 0, SRC_INB, 0, 32'd0));
    write_entry(242, uop(OP_ADD, 1'b0, 1'b1, 0, DST_EMIT, 2, SRC_BANK, 0, SRC_INB, 0, bank_field(2, 9)));
    reg_write(ADDR_PROG, {16'd0, 8'd242, 8'd240});
    reg_write(ADDR_CTRL, 32'd1);
    beats    = 48;
    previous = 0;
    for (int k = 0; k < beats; k++) begin
      ingress.beats[k] = {3'd0, k == beats - 1, $urandom, $urandom, $urandom, $urandom};
      for (int lane = 0; lane < 4; lane++) begin
        word   = ingress.beats[k][32 * lane +: 32];
        sample = int'($signed(word[15:0]));
        if (k == 0 && lane == 0) begin
          previous = sample;
        end
        egress.expected[k][32 * lane +: 32] = fp32_of_int(sample - previous + int'($signed(word[31:16])));
        previous = sample;
      end
      egress.expected[k][131:128] = {k == beats - 1, 3'd2};
    end
    stream(beats, beats);
    $display("banks: %0d derivatives through bank 2 read back two entries later", beats);
  endtask

  // ---------------------------------------------------------------------------
  // carry and carry_limits
  // ---------------------------------------------------------------------------
  task automatic test_carry();
    logic [31:0] status;
    run_case("carry", GAP_RANDOM, 4, READY_RANDOM, 85);
    reg_read(ADDR_STATUS, status);
    $display("carry: STATUS 0x%08h after the case", status);
    test_hazards();
  endtask

  // ---------------------------------------------------------------------------
  // hazards: writers followed by operations without a destination
  // ---------------------------------------------------------------------------
  // out_ready stays high, since a credit stall of a reader would hide a
  // missing hazard stall
  task automatic test_hazards();
    run_case("hazards", GAP_RANDOM, 2, READY_ALWAYS, 100);
    $display("hazards: 21 writer, no-destination and reader groups and the directed program");
  endtask

  task automatic test_carry_limits();
    run_case("carry_limits", GAP_RANDOM, 4, READY_RANDOM, 85);

    // SAT is sticky and cleared by writing one
    reg_expect(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002);
    reg_write(ADDR_STATUS, 32'h0000_0000);
    reg_expect(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002);
    reg_write(ADDR_STATUS, 32'h0000_0002);
    reg_expect(ADDR_STATUS, 32'h0000_0002, 32'h0000_0000);

    integrate_limits();
  endtask

  // ---------------------------------------------------------------------------
  // Integrator limits, one record of two blocks per case
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] scale_field(input int scale);
    return {11'd0, 8'(scale), 13'd0};
  endfunction

  function automatic bit outside_64(input logic signed [127:0] value);
    return value > 128'sh7FFF_FFFF_FFFF_FFFF || value < -128'sh8000_0000_0000_0000;
  endfunction

  function automatic logic signed [127:0] saturate_64(input logic signed [127:0] value);
    if (value > 128'sh7FFF_FFFF_FFFF_FFFF) begin
      return 128'sh7FFF_FFFF_FFFF_FFFF;
    end
    if (value < -128'sh8000_0000_0000_0000) begin
      return -128'sh8000_0000_0000_0000;
    end
    return value;
  endfunction

  // Block 0 integrates with scale0 and emits on tag 0, block 1 with scale1
  // on tag 1, both on context 0. The special values sit in lane 0.
  task automatic integrate_pair(input string name, input int scale0, input int scale1, input int samples [0:7]);
    logic signed [127:0] total;
    logic signed [127:0] sum;
    logic signed [127:0] term;
    logic [31:0]         status;
    bit                  saturated;
    int                  scale;
    if (running) begin
      stop_run();
    end
    write_entry(250, uop(OP_INTEG, 1'b1, 1'b0, 0, DST_EMIT, 0, SRC_INA, 0, SRC_INB, 0, scale_field(scale0)));
    write_entry(251, uop(OP_INTEG, 1'b1, 1'b1, 1, DST_EMIT, 1, SRC_INA, 1, SRC_INB, 1, scale_field(scale1)));
    reg_write(ADDR_PROG, {16'd0, 8'd251, 8'd250});
    reg_write(ADDR_SKEW, 32'd0);
    reg_write(ADDR_STATUS, 32'h0000_0002);
    reg_write(ADDR_CTRL, 32'd1);
    running = 1'b1;

    total     = '0;
    saturated = 1'b0;
    for (int k = 0; k < 2; k++) begin
      scale            = (k == 0) ? scale0 : scale1;
      ingress.beats[k] = {3'd0, k == 1, 128'd0};
      sum              = total;
      for (int lane = 0; lane < 4; lane++) begin
        ingress.beats[k][32 * lane +: 16] = 16'(samples[4 * k + lane]);
        term      = 128'(samples[4 * k + lane]) <<< scale;
        saturated = saturated || outside_64(term);
        sum       = sum + saturate_64(term);
        saturated = saturated || outside_64(sum);
        egress.expected[k][32 * lane +: 32] = fp32_of_scaled(longint'(saturate_64(sum)), -scale);
      end
      egress.expected[k][131:128] = {k == 1, 1'b0, 2'(k)};
      total = saturate_64(sum);
    end
    ingress.gap_mode  = GAP_NONE;
    egress.ready_mode = READY_ALWAYS;
    stream(2, 2);

    stop_run();
    running = 1'b0;
    reg_read(ADDR_STATUS, status);
    if (status[1] !== saturated) begin
      fail($sformatf("integrate %s: STATUS.SAT %b, expected %b", name, status[1], saturated));
    end
  endtask

  task automatic integrate_limits();
    int tie [0:7]       = '{8193, 0, 0, 0, 1, 0, 0, 0};
    int over [0:7]      = '{-24576, 0, 0, 0, 0, 0, 0, 0};
    int minimum [0:7]   = '{-16384, 0, 0, 0, 0, 0, 0, 0};
    int maximum [0:7]   = '{16384, 0, 0, 0, 24576, 0, 0, 0};
    int lane_only [0:7] = '{24576, 0, 0, 0, 24576, -24576, 0, 0};
    int tie_top [0:2]   = '{47, 40, 32};

    // 2^L + 2^(L - 13) + 2^(L - 24) is a tie at 25 bits, with the sticky
    // bits all clear, and rounds to even. Three leading-bit positions move
    // the guard bit across the converter's sticky decode.
    foreach (tie_top[n]) begin
      integrate_pair($sformatf("tie at bit %0d", tie_top[n]), tie_top[n] - 13, tie_top[n] - 24, tie);
    end

    // A * 2^s of exactly 2^63 in magnitude: only -2^63 fits
    integrate_pair("-1.5 * 2^63", 49, 49, over);
    integrate_pair("-2^63", 49, 49, minimum);
    integrate_pair("2^63 and 1.5 * 2^63", 49, 49, maximum);

    // Lane 0's output saturates alone, while every F and C(k + 1) fits
    integrate_pair("lane 0 output", 48, 48, lane_only);
    $display("carry_limits: 7 integrate cases at the rounding and 64-bit limits");
  endtask

  // ---------------------------------------------------------------------------
  // deskew: five skews in one run, SKEW rewritten between them
  // ---------------------------------------------------------------------------
  task automatic check_deskew(input string name);
    int          next [0:1];
    int          tag;
    logic [31:0] want;
    logic [31:0] got;
    int          misses;
    align_samples();
    next[0] = 0;
    next[1] = 0;
    misses  = 0;
    for (int k = 0; k < egress.received && k < out_count; k++) begin
      tag = int'(egress.received_beat[k][129:128]);
      if (tag > 1 || next[tag] >= in_count) begin
        fail($sformatf("%s: beat %0d has tag %0d", name, k, tag));
        return;
      end
      for (int lane = 0; lane < 4; lane++) begin
        want = fp32_of_int(tag == 0 ? aligned_a[4 * next[tag] + lane] : aligned_b[4 * next[tag] + lane]);
        got  = egress.received_beat[k][32 * lane +: 32];
        if (got !== want) begin
          misses++;
          if (misses <= 2) begin
            fail($sformatf("%s: block %0d lane %0d channel %s is 0x%08h, deskewed sample gives 0x%08h",
                           name, next[tag], lane, tag == 0 ? "A" : "B", got, want));
          end
        end
      end
      next[tag]++;
    end
    if (next[0] != in_count || next[1] != in_count) begin
      fail($sformatf("%s: %0d A blocks and %0d B blocks for %0d beats", name, next[0], next[1], in_count));
    end
  endtask

  task automatic test_deskew();
    string names [0:4] = '{"deskew_p0", "deskew_p1", "deskew_p7", "deskew_p1023", "deskew_m1023"};
    bit    found;
    logic [31:0] skew;
    foreach (names[i]) begin
      run_phase(names[i], 0, GAP_RANDOM, 3, READY_RANDOM, 90, found);
      if (found) begin
        reg_read(ADDR_SKEW, skew);
        $display("deskew: %s with SKEW 0x%03h, %0d beats", names[i], skew[10:0], in_count);
        check_deskew(names[i]);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: long holds, then random out_ready
  // ---------------------------------------------------------------------------
  task automatic test_backpressure();
    bit found;
    egress.stretch_low_max  = 400;
    egress.stretch_high_max = 40;
    run_phase("workload", 0, GAP_RANDOM, 2, READY_STRETCH, 100, found);
    run_case("slot_reads", GAP_RANDOM, 6, READY_STRETCH, 100);
    run_case("carry", GAP_RANDOM, 2, READY_RANDOM, 35);
  endtask

  // ---------------------------------------------------------------------------
  // axi: every register, the operation list and the SLVERR cases
  // ---------------------------------------------------------------------------
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [63:0] entry;
    bit          found;
    bit          busy_seen;
    int          paused;
    logic [11:0] unlisted [0:9] = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h030, 12'h100, 12'h400, 12'h7FC,
                                   12'h012, 12'h803};

    // Reset values, unlisted bits read as zero
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(ADDR_RSTAT, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_PROG, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_SKEW, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_SEGLEN, 32'hFFFF_FFFF, 32'h0);

    // Read-only registers
    reg_write(ADDR_ID, 32'h1234_5678, SLVERR);
    reg_write(ADDR_RSTAT, 32'h0000_0001, SLVERR);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(ADDR_RSTAT, 32'hFFFF_FFFF, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0);

    // Read and write registers, unlisted bits ignored
    reg_write(ADDR_PROG, 32'hFFFF_A55A);
    reg_expect(ADDR_PROG, 32'hFFFF_FFFF, 32'h0000_A55A);
    reg_write(ADDR_PROG, 32'h0000_3412);
    reg_expect(ADDR_PROG, 32'hFFFF_FFFF, 32'h0000_3412);
    reg_write(ADDR_SKEW, 32'hFFFF_FC01);
    reg_expect(ADDR_SKEW, 32'hFFFF_FFFF, 32'h0000_0401);
    reg_write(ADDR_SKEW, 32'h0000_03FF);
    reg_expect(ADDR_SKEW, 32'hFFFF_FFFF, 32'h0000_03FF);
    reg_write(ADDR_SKEW, 32'h0000_0400, SLVERR);
    reg_expect(ADDR_SKEW, 32'hFFFF_FFFF, 32'h0000_03FF);
    reg_write(ADDR_SEGLEN, 32'hFFFF_FF5A);
    reg_expect(ADDR_SEGLEN, 32'hFFFF_FFFF, 32'h0000_005A);
    reg_write(ADDR_SEGLEN, 32'h0000_00A5);
    reg_expect(ADDR_SEGLEN, 32'hFFFF_FFFF, 32'h0000_00A5);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);

    // Operation list, first and last entries and a held low word
    for (int n = 0; n < 256; n += 51) begin
      entry = {$urandom, $urandom};
      write_entry(n, entry);
      expect_entry(n, entry);
    end
    entry = {$urandom, $urandom};
    write_entry(255, entry);
    expect_entry(255, entry);
    write_entry(3, 64'h1111_2222_3333_4444);
    reg_write(ADDR_OPLIST + 12'd24, 32'h5555_6666);
    expect_entry(3, 64'h1111_2222_3333_4444);
    reg_write(ADDR_OPLIST + 12'd24, 32'h7777_8888);
    reg_write(ADDR_OPLIST + 12'd28, 32'h9999_AAAA);
    expect_entry(3, 64'h9999_AAAA_7777_8888);
    reg_write(ADDR_OPLIST + 12'd40, 32'hBBBB_CCCC);
    reg_write(ADDR_OPLIST + 12'd52, 32'hDDDD_EEEE);
    expect_entry(6, 64'hDDDD_EEEE_BBBB_CCCC);

    // Unlisted addresses and partial strobes
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF, SLVERR);
      reg_read(unlisted[i], data, SLVERR);
    end
    axi.write(ADDR_PROG, 32'h0000_0000, 4'h3, response);
    if (response !== SLVERR) begin
      fail($sformatf("write with strobes 0x3: response %0d", response));
    end
    reg_expect(ADDR_PROG, 32'h0000_FFFF, 32'h0000_3412);

    // Address and data in either order, delayed responses, read beside a write
    axi.write(ADDR_SEGLEN, 32'h0000_0011, 4'hF, response, 3, 0, 0);
    reg_expect(ADDR_SEGLEN, 32'h0000_00FF, 32'h0000_0011);
    axi.write(ADDR_SEGLEN, 32'h0000_0022, 4'hF, response, 0, 4, 6);
    reg_expect(ADDR_SEGLEN, 32'h0000_00FF, 32'h0000_0022);
    fork
      axi.write(ADDR_SEGLEN, 32'h0000_0033, 4'hF, response);
      axi.read(ADDR_ID, data, read_response, 5);
    join
    if (response !== OKAY || read_response !== OKAY || data !== ID_VALUE) begin
      fail($sformatf("write beside a read: responses %0d and %0d, ID 0x%08h", response, read_response, data));
    end
    reg_expect(ADDR_SEGLEN, 32'h0000_00FF, 32'h0000_0033);

    // Program load through the operation list, then writes refused while RUN
    load_phase("latency", 0, found);
    if (!found) begin
      return;
    end
    configure_phase();
    for (int n = cfg_start; n <= cfg_end; n++) begin
      expect_entry(n, prog_words[n - cfg_start][63:0]);
    end
    reg_write(ADDR_CTRL, 32'd1);
    running = 1'b1;
    reg_expect(ADDR_CTRL, 32'h0000_0001, 32'h0000_0001);
    reg_write(ADDR_PROG, 32'h0000_0505, SLVERR);
    reg_write(ADDR_SKEW, 32'h0000_0005, SLVERR);
    reg_write(ADDR_SEGLEN, 32'h0000_0005, SLVERR);
    write_entry(cfg_start, 64'hFFFF_FFFF_FFFF_FFFF, SLVERR);
    reg_read(ADDR_OPLIST + 12'(8 * cfg_start), data, SLVERR);
    reg_read(ADDR_OPLIST + 12'(8 * cfg_start + 4), data, SLVERR);
    reg_expect(ADDR_PROG, 32'h0000_FFFF, {16'd0, 8'(cfg_end), 8'(cfg_start)});
    reg_expect(ADDR_SKEW, 32'h0000_07FF, {21'd0, cfg_skew});
    reg_expect(ADDR_SEGLEN, 32'h0000_00FF, {24'd0, cfg_seglen});

    // Traffic with STATUS polled throughout
    ingress.gap_mode     = GAP_RANDOM;
    ingress.gap_max      = 3;
    egress.ready_mode    = READY_RANDOM;
    egress.ready_percent = 70;
    busy_seen            = 1'b0;
    fork
      stream(in_count, out_count);
      begin
        @(posedge clk_out);
        while (!(ingress.done() && egress.done())) begin
          reg_read(ADDR_STATUS, status);
          busy_seen = busy_seen | status[0];
        end
      end
    join
    if (!busy_seen) begin
      fail("STATUS.BUSY never seen set during traffic");
    end
    stop_run();
    running = 1'b0;
    for (int n = cfg_start; n <= cfg_end; n++) begin
      expect_entry(n, prog_words[n - cfg_start][63:0]);
    end
    reg_write(ADDR_PROG, 32'h0000_0505);
    reg_expect(ADDR_PROG, 32'h0000_FFFF, 32'h0000_0505);

    // RUN cleared in mid-record stops issue, and setting it again resumes
    configure_phase();
    reg_write(ADDR_CTRL, 32'd1);
    running           = 1'b1;
    ingress.gap_mode  = GAP_NONE;
    egress.ready_mode = READY_ALWAYS;
    ingress.start(in_count);
    egress.expect_beats(out_count);
    while (egress.received < out_count / 3) begin
      @(posedge clk_out);
    end
    stop_run();
    paused = egress.received;
    wait_cycles(100);
    if (egress.received != paused) begin
      fail($sformatf("%0d beats left the east port while RUN was clear and BUSY low", egress.received - paused));
    end
    if (paused >= out_count) begin
      fail("traffic ended before RUN was cleared");
    end
    reg_write(ADDR_CTRL, 32'd1);
    stream_finish();
    $display("axi: RUN cleared after %0d of %0d beats and set again", paused, out_count);
  endtask

  // ---------------------------------------------------------------------------
  // Reset pulses
  // ---------------------------------------------------------------------------

  // Hold rst_n for a number of clk_out edges from now and check the ports
  task automatic pulse_core_reset(input int edges);
    rst_n = 1'b0;
    ingress.stop();
    for (int e = 1; e <= edges; e++) begin
      @(posedge clk_out);
      if (e == RESET_REACH_EDGES) begin
        #0.15;
        egress.expect_count = egress.received;
        egress.hold_check   = 1'b0;
        core_quiet          = 1'b1;
      end
    end
    #0.3;
    core_quiet      = 1'b0;
    rst_n           = 1'b1;
    running         = 1'b0;
    reset_end_cycle = cycle;
  endtask

  int unsigned reset_end_cycle;

  task automatic pulse_axi_reset(input int edges);
    axi_rst_n = 1'b0;
    axi.abort = 1'b1;
    for (int e = 1; e <= edges; e++) begin
      @(posedge aclk_out);
      if (e == RESET_REACH_EDGES) begin
        #0.15;
        axi_quiet = 1'b1;
      end
    end
    #0.3;
    axi_quiet = 1'b0;
    axi.abort = 1'b0;
    axi_rst_n = 1'b1;
  endtask

  // Start a case in the background, without waiting for it to finish
  task automatic start_traffic(input string name, input int gap_max, input int ready_percent);
    bit found;
    load_phase(name, 0, found);
    if (!found) begin
      return;
    end
    if (running) begin
      stop_run();
    end
    configure_phase();
    reg_write(ADDR_CTRL, 32'd1);
    running              = 1'b1;
    ingress.gap_mode     = GAP_RANDOM;
    ingress.gap_max      = gap_max;
    egress.ready_mode    = READY_RANDOM;
    egress.ready_percent = ready_percent;
    egress.hold_check    = 1'b1;
    ingress.start(in_count);
    egress.expect_beats(out_count);
  endtask

  // Present the first records of a case before it is configured
  task automatic start_early(input string name, input int records);
    bit found;
    int beats;
    int closed;
    load_phase(name, 0, found);
    if (!found) begin
      return;
    end
    beats  = 0;
    closed = 0;
    while (beats < in_count && closed < records) begin
      closed += int'(case_in[beats][128]);
      beats++;
    end
    ingress.gap_mode  = GAP_NONE;
    egress.ready_mode = READY_ALWAYS;
    egress.hold_check = 1'b1;
    ingress.start(beats);
    egress.expect_beats(beats);
  endtask

  // A fresh case after a reset, the first records of the latency case
  task automatic fresh_case(input int records);
    bit found;
    int beats;
    int closed;
    load_phase("latency", 0, found);
    if (!found) begin
      return;
    end
    beats  = 0;
    closed = 0;
    while (beats < in_count && closed < records) begin
      closed += int'(case_in[beats][128]);
      beats++;
    end
    if (running) begin
      stop_run();
    end
    configure_phase();
    reg_write(ADDR_CTRL, 32'd1);
    running              = 1'b1;
    ingress.gap_mode     = GAP_RANDOM;
    ingress.gap_max      = 2;
    egress.ready_mode    = READY_RANDOM;
    egress.ready_percent = 80;
    egress.hold_check    = 1'b1;
    stream(beats, beats);
  endtask

  // Random offset inside a core cycle, on an aclk edge or between two
  task automatic reset_phase(input bit between);
    @(posedge aclk_out);
    if (between) begin
      @(posedge clk_out);
    end
    #(real'($urandom_range(950, 50)) / 1000.0);
  endtask

  // ---------------------------------------------------------------------------
  // resets: each reset alone, at minimum length, together, inside transfers
  // ---------------------------------------------------------------------------
  task automatic read_until_okay(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    int         reads;
    reads = 0;
    do begin
      axi.read(address, data, response);
      reads++;
      if (response !== OKAY && response !== SLVERR) begin
        fail($sformatf("read of 0x%03h after a reset: response %0d", address, response));
        return;
      end
    end while (response !== OKAY && reads < 100);
    if (response !== OKAY) begin
      fail($sformatf("read of 0x%03h still SLVERR after the reset", address));
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0]  response;
    logic [63:0] workload_entries [0:255];
    int          workload_first;
    int          workload_last;
    int          received_before;

    // rst_n alone in mid-traffic, long enough for accesses while in reset
    start_traffic("workload", 3, 70);
    workload_first = cfg_start;
    workload_last  = cfg_end;
    for (int n = cfg_start; n <= cfg_end; n++) begin
      workload_entries[n] = prog_words[n - cfg_start][63:0];
    end
    wait_cycles($urandom_range(400, 200));
    reset_phase(1'b0);
    fork
      pulse_core_reset(3 * CORE_RESET_CYCLES);
      begin
        repeat (RESET_REACH_EDGES + 2) @(posedge aclk_out);
        reg_expect(ADDR_RSTAT, 32'h0000_0001, 32'h0000_0001);
        reg_read(ADDR_PROG, data, SLVERR);
        reg_write(ADDR_SEGLEN, 32'h0000_0001, SLVERR);
        reg_read(ADDR_OPLIST, data, SLVERR);
        reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
      end
    join

    // A fresh beat waits on the west port as the reset ends, and registers
    // are read back to back until the core domain answers
    start_early("latency", 6);
    read_until_okay(ADDR_CTRL, data);
    if (data[0] !== 1'b0) begin
      fail("RUN still set after a core reset");
    end
    reg_expect(ADDR_RSTAT, 32'h0000_0001, 32'h0);
    reg_expect(ADDR_PROG, 32'h0000_FFFF, 32'h0);
    for (int n = workload_first; n <= workload_last; n++) begin
      expect_entry(n, workload_entries[n]);
    end
    configure_phase();
    reg_write(ADDR_CTRL, 32'd1);
    running = 1'b1;
    stream_finish();
    $display("resets: rst_n alone in mid-traffic done, first beat after the reset accepted at cycle %0d",
             ingress.accept_cycle[0] - reset_end_cycle);

    // axi_rst_n alone in mid-traffic; the core keeps running its program
    start_traffic("latency", 2, 85);
    wait_cycles($urandom_range(120, 60));
    fork
      begin
        reset_phase(1'b1);
        pulse_axi_reset(AXI_RESET_CYCLES);
      end
      begin
        while (axi_rst_n) begin
          axi.read(ADDR_STATUS, data, response);
        end
      end
    join
    @(posedge aclk_out);
    axi.read(ADDR_ID, data, response);
    if (response !== OKAY || data !== ID_VALUE) begin
      fail($sformatf("first read after the AXI reset: response %0d, ID 0x%08h", response, data));
    end
    reg_expect(ADDR_CTRL, 32'h0000_0001, 32'h0000_0001);
    received_before = egress.received;
    stream_finish();
    $display("resets: axi_rst_n alone in mid-traffic done, %0d beats after the reset", egress.received - received_before);

    // Both at minimum length together from a random start
    start_traffic("workload", 4, 60);
    wait_cycles($urandom_range(500, 50));
    reset_phase(1'($urandom));
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_axi_reset(AXI_RESET_CYCLES);
    join
    @(posedge aclk_out);
    read_until_okay(ADDR_CTRL, data);
    reg_expect(ADDR_RSTAT, 32'h0000_0001, 32'h0);
    fresh_case(4);
    $display("resets: both at minimum length done");

    // rst_n at minimum length during a write of a core register, both aclk phases
    for (int offset = 0; offset < 6; offset++) begin
      if (running) begin
        stop_run();
        running = 1'b0;
      end
      reg_write(ADDR_SEGLEN, 32'h0000_0000);
      fork
        begin
          axi.write(ADDR_SEGLEN, 32'h0000_0077, 4'hF, response);
          if (response !== OKAY && response !== SLVERR) begin
            fail($sformatf("write across a core reset at offset %0d: response %0d", offset, response));
          end
        end
        begin
          @(posedge aclk_out);
          repeat (offset) @(posedge clk_out);
          #(real'($urandom_range(950, 50)) / 1000.0);
          pulse_core_reset(CORE_RESET_CYCLES);
        end
      join
      read_until_okay(ADDR_SEGLEN, data);
      if (data !== 32'd0) begin
        fail($sformatf("SEGLEN 0x%08h after a write across a core reset at offset %0d", data, offset));
      end
      fresh_case(2);
    end
    $display("resets: rst_n across register writes done");

    // axi_rst_n at minimum length during a write of a core register
    for (int offset = 0; offset < 4; offset++) begin
      if (running) begin
        stop_run();
        running = 1'b0;
      end
      reg_write(ADDR_PROG, 32'h0000_0000);
      fork
        begin
          axi.write(ADDR_PROG, 32'h0000_0101, 4'hF, response);
        end
        begin
          @(posedge aclk_out);
          repeat (offset) @(posedge aclk_out);
          #(real'($urandom_range(2000, 50)) / 1000.0);
          pulse_axi_reset(AXI_RESET_CYCLES);
        end
      join
      @(posedge aclk_out);
      read_until_okay(ADDR_PROG, data);
      if (data[15:0] !== 16'h0000 && data[15:0] !== 16'h0101) begin
        fail($sformatf("PROG 0x%04h after a write across an AXI reset", data[15:0]));
      end
      fresh_case(2);
    end
    $display("resets: axi_rst_n across register writes done");

    test_mode_resets();
    $display("resets: test mode done, %0d scan_clk edges on both forwarded clocks", scan_edges);
  endtask

  // ---------------------------------------------------------------------------
  // Test mode: scan_clk on both trees, resets from the pins
  // ---------------------------------------------------------------------------
  task automatic test_mode_resets();
    logic [31:0] data;
    logic [1:0]  response;
    if (running) begin
      stop_run();
      running = 1'b0;
    end
    reg_write(ADDR_SEGLEN, 32'h0000_005A);

    // The PLL is held in reset, so both clocks stop before the switch
    pll_reset = 1'b1;
    #0.05;
    unlocked_quiet = 1'b1;
    relock_watch   = 1'b1;
    repeat (2) @(posedge pll_ref_clk);

    // Switch while scan_clk is low, so no clock has a short pulse
    @(negedge scan_clk);
    #1.0;
    unlocked_quiet = 1'b0;
    test_mode      = 1'b1;
    repeat (4) @(posedge scan_clk);
    reg_expect(ADDR_SEGLEN, 32'hFFFF_FFFF, 32'h0000_005A);
    if (in_ready !== 1'b1) begin
      fail("in_ready not high in test mode with the core idle");
    end

    // Core reset straight from its pin
    @(negedge scan_clk);
    rst_n = 1'b0;
    repeat (2) @(posedge scan_clk);
    #0.2;
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      fail($sformatf("test mode: in_ready %b out_valid %b two scan_clk edges into a core reset", in_ready, out_valid));
    end
    reg_expect(ADDR_RSTAT, 32'h0000_0001, 32'h0000_0001);
    reg_read(ADDR_SEGLEN, data, SLVERR);
    if (in_ready !== 1'b0) begin
      fail("test mode: in_ready high while rst_n is held low");
    end
    @(negedge scan_clk);
    rst_n = 1'b1;
    read_until_okay(ADDR_SEGLEN, data);
    if (data !== 32'd0) begin
      fail($sformatf("test mode: SEGLEN 0x%08h after a core reset, expected 0", data));
    end
    reg_expect(ADDR_RSTAT, 32'h0000_0001, 32'h0);

    // AXI reset straight from its pin, with a read waiting
    @(negedge scan_clk);
    axi_rst_n = 1'b0;
    repeat (2) @(posedge scan_clk);
    #0.15;
    axi_quiet = 1'b1;
    fork
      axi.read(ADDR_ID, data, response);
      begin
        repeat (6) @(posedge scan_clk);
        #0.15;
        axi.abort = 1'b1;
      end
    join
    axi_quiet = 1'b0;
    @(negedge scan_clk);
    axi.abort = 1'b0;
    axi_rst_n = 1'b1;
    @(posedge aclk_out);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_write(ADDR_SEGLEN, 32'h0000_00A5);
    reg_expect(ADDR_SEGLEN, 32'hFFFF_FFFF, 32'h0000_00A5);

    // Back to the PLL, which relocks and resets both domains
    @(negedge scan_clk);
    #1.0;
    test_mode = 1'b0;
    #0.05;
    if (any_handshake_high()) begin
      fail("handshake output high after test mode with the PLL in reset");
    end
    unlocked_quiet = 1'b1;
    repeat (2) @(posedge pll_ref_clk);
    #1.0;
    pll_reset = 1'b0;
    relock();
    reg_expect(ADDR_SEGLEN, 32'hFFFF_FFFF, 32'h0);
    fresh_case(2);
  endtask

  // Wait for the traffic started by start_traffic
  task automatic stream_finish();
    int idle;
    int last_received;
    idle          = 0;
    last_received = egress.received;
    while (!(ingress.done() && egress.done()) && idle < 4000) begin
      @(posedge clk_out);
      idle          = (egress.received == last_received) ? idle + 1 : 0;
      last_received = egress.received;
    end
    if (!(ingress.done() && egress.done())) begin
      fail($sformatf("traffic stalled: %0d of %0d beats received", egress.received, egress.expect_count));
      ingress.stop();
    end
    wait_cycles(40);
  endtask

  // ---------------------------------------------------------------------------
  // pll: PLL reset and loss of lock in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic lock_lost_checks();
    #0.05;
    if (pll_lock) begin
      fail("pll_lock still high after the PLL lost lock");
    end
    if (any_handshake_high()) begin
      fail("handshake outputs not low at once after the loss of lock");
    end
    unlocked_quiet = 1'b1;
    relock_watch   = 1'b1;
    ingress.drop();
    axi.drop();

    // A beat that left at the last edge is still counted by the monitor
    #0.3;
    egress.lock_lost();
  endtask

  task automatic relock();
    wait_lock();
    wait_clock();
    axi.abort = 1'b0;
    running   = 1'b0;
    wait_core_ready();
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_PROG, 32'hFFFF_FFFF, 32'h0);

    // The operation list keeps the program that ran before the loss of lock
    for (int n = cfg_start; n <= cfg_end; n++) begin
      expect_entry(n, prog_words[n - cfg_start][63:0]);
    end
  endtask

  task automatic test_pll();
    real stopped_at;

    // PLL reset at its minimum length
    start_traffic("workload", 3, 70);
    wait_cycles($urandom_range(400, 100));
    #(real'($urandom_range(950, 50)) / 1000.0);
    pll_reset = 1'b1;
    lock_lost_checks();
    repeat (PLL_RESET_CYCLES) @(posedge pll_ref_clk);
    #1.0;
    pll_reset = 1'b0;
    relock();
    fresh_case(8);
    $display("pll: PLL reset in mid-traffic done");

    // Reference stopped for five periods
    start_traffic("workload", 3, 70);
    wait_cycles($urandom_range(400, 100));
    @(posedge pll_ref_clk);
    ref_running = 1'b0;
    stopped_at  = $realtime;
    while (pll_lock && $realtime < stopped_at + 5.0 * ref_period) begin
      #0.01;
    end
    if (pll_lock) begin
      fail("lock held with the reference stopped for five periods");
    end
    lock_lost_checks();
    while ($realtime < stopped_at + 5.0 * ref_period) begin
      #1.0;
    end
    ref_running = 1'b1;
    relock();
    fresh_case(8);
    $display("pll: reference stop in mid-traffic done");
    test_relock();
  endtask

  // ---------------------------------------------------------------------------
  // relock: transfers offered from the first edges after a relock
  // ---------------------------------------------------------------------------
  localparam int RELOCK_ENTRY = 8'h30;

  bit axi_count_on;
  int aw_transfers;
  int w_transfers;
  int b_transfers;
  int b_rises;
  bit aw_both;
  bit w_both;
  bit b_both;
  bit b_high;

  task automatic clear_axi_counts();
    aw_transfers = 0;
    w_transfers  = 0;
    b_transfers  = 0;
    b_rises      = 0;
    aw_both      = 1'b0;
    w_both       = 1'b0;
    b_both       = 1'b0;
    b_high       = 1'b0;
  endtask

  initial begin
    axi_count_on = 1'b0;
    clear_axi_counts();
  end

  // Handshakes seen 0.2 ns after an edge complete at the next edge
  always @(posedge aclk_out) begin
    if (axi_count_on) begin
      aw_transfers += int'(aw_both);
      w_transfers  += int'(w_both);
      b_transfers  += int'(b_both);
    end
    #0.2;
    aw_both = s_axi_awvalid && s_axi_awready;
    w_both  = s_axi_wvalid && s_axi_wready;
    b_both  = s_axi_bvalid && s_axi_bready;
    if (axi_count_on && s_axi_bvalid && !b_high) begin
      b_rises++;
    end
    b_high = s_axi_bvalid;
  end

  task automatic test_relock();
    logic [31:0] word;
    logic [31:0] data;
    logic [1:0]  response;
    if (running) begin
      stop_run();
      running = 1'b0;
    end
    write_entry(RELOCK_ENTRY, uop(OP_ADD, 1'b1, 1'b1, 0, DST_EMIT, 1, SRC_INA, 0, SRC_INB, 0, 32'd0));
    for (int k = 0; k < 3; k++) begin
      ingress.beats[k] = {3'd0, k == 2, $urandom, $urandom, $urandom, $urandom};
      egress.expected[k][131:128] = {k == 2, 3'd1};
      for (int lane = 0; lane < 4; lane++) begin
        word = ingress.beats[k][32 * lane +: 32];
        egress.expected[k][32 * lane +: 32] = fp32_of_int(int'($signed(word[15:0])) + int'($signed(word[31:16])));
      end
    end
    wait_cycles(4);

    // PLL reset at its minimum length
    #0.3;
    pll_reset = 1'b1;
    lock_lost_checks();
    repeat (PLL_RESET_CYCLES) @(posedge pll_ref_clk);

    // The neighbors leave their resets with the clock stopped. The beat and
    // the write of PROG, which the relock has cleared, are offered from the
    // first edges of clk_out and aclk_out.
    ingress.gap_mode  = GAP_NONE;
    ingress.start(3);
    egress.ready_mode = READY_ALWAYS;
    egress.out_ready  = 1'b1;
    egress.hold_check = 1'b1;
    egress.expect_beats(3);
    axi.abort = 1'b0;
    clear_axi_counts();
    axi_count_on = 1'b1;
    #1.0;
    pll_reset = 1'b0;
    fork
      axi.write(ADDR_PROG, {16'd0, 8'(RELOCK_ENTRY), 8'(RELOCK_ENTRY)}, 4'hF, response);
      wait_lock();
    join
    if (response !== OKAY) begin
      fail($sformatf("write offered from the first aclk_out edge after the relock: response %0d", response));
    end
    repeat (20) @(posedge aclk_out);
    #0.3;
    axi_count_on = 1'b0;

    // RUN after the AXI reset, then every result beat once
    wait_core_ready();
    reg_expect(ADDR_PROG, 32'hFFFF_FFFF, {16'd0, 8'(RELOCK_ENTRY), 8'(RELOCK_ENTRY)});
    reg_write(ADDR_CTRL, 32'd1);
    running = 1'b1;
    stream_finish();
    if (ingress.accepted != 3 || egress.received != 3) begin
      fail($sformatf("relock: %0d beats accepted and %0d result beats for a record of 3 beats", ingress.accepted,
                     egress.received));
    end
    if (aw_transfers != 1 || w_transfers != 1 || b_transfers != 1 || b_rises != 1) begin
      fail($sformatf("relock: one write gave %0d address, %0d data and %0d response transfers, bvalid rose %0d times",
                     aw_transfers, w_transfers, b_transfers, b_rises));
    end
    $display("relock: beat 0 and a PROG write offered from the first edges after the relock, %0d result beats",
             egress.received);
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------
  initial begin
    in_valid    = 1'b0;
    pll_reset   = 1'b1;
    pll_enable  = 1'b1;
    pll_div     = 6'd6;
    rst_n       = 1'b0;
    axi_rst_n   = 1'b0;
    test_mode   = 1'b0;
    scan_enable = 1'b0;
    scan_in     = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    fork
      watchdog(200000.0);
    join_none

    power_up();
    case (test_name)
      "workload":      test_workload();
      "latency":       test_latency();
      "divide":        test_divide();
      "divide_limits": test_divide_limits();
      "banks":         test_banks();
      "carry":         test_carry();
      "carry_limits":  test_carry_limits();
      "deskew":        test_deskew();
      "backpressure":  test_backpressure();
      "axi":           test_axi();
      "resets":        test_resets();
      "pll":           test_pll();
      "hazards":       test_hazards();
      "relock":        test_relock();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
