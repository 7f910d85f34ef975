// -----------------------------------------------------------------------------
// wme_clock_reset.sv
// Clock selection, gating, division and reset generation
// -----------------------------------------------------------------------------
module wme_clock_reset (
  input  logic pll_clk,
  input  logic pll_lock,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic clk,
  output logic aclk,
  output logic core_rst_n,
  output logic aclk_rst_n,
  output logic lock_ok,
  output logic clk_out,
  output logic aclk_out
);

  localparam int LOCK_STAGES = 7;

  logic                   root_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LOCK_STAGES-1:0] lock_stages;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   gate_enable;
  logic                   divider_enable;
  logic                   core_lock_ok;
  logic                   axi_lock_ok;
  logic                   divider;
  logic                   aclk_enable;
  logic                   core_pin_rst_n;
  logic                   axi_pin_rst_n;
  logic                   core_reset_n;
  logic                   axi_reset_n;

  // Core clock root
  wme_clock_mux u_core_test_mux (
    .clock_0   (pll_clk),
    .clock_1   (scan_clk),
    .select    (test_mode),
    .clock_out (root_clk)
  );

  // Lock synchronizer on the ungated root clock. Every stage falls at once
  // with the lock flag. Stage n rises at the (n + 1)th root edge after lock.
  // The root gate opens at stage 1, the divider starts at stage 2 and the
  // core reset releases at stage 3. The AXI term uses stage 4, which changes
  // between aclk edges, so the first aclk edge always sees it low. The
  // handshake outputs open at stage 6, after both domains took a reset edge.
  wme_reset_sync #(.STAGES(LOCK_STAGES)) u_lock_sync (
    .clk     (root_clk),
    .clear_n (pll_lock),
    .stages  (lock_stages)
  );

  assign gate_enable    = lock_stages[1];
  assign divider_enable = lock_stages[2] || test_mode;
  assign core_lock_ok   = lock_stages[3] || test_mode;
  assign axi_lock_ok    = lock_stages[4] || test_mode;
  assign lock_ok        = lock_stages[6] || test_mode;

  // Root clock gate, forced on in test mode
  wme_clock_gate u_root_gate (
    .clk         (root_clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk)
  );

  // aclk gate beside the root gate
  // aclk is the root clock passed on every other edge, so both trees leave
  // the root through matched gates and clk and aclk stay in phase in every
  // mode. The divider register sets the pass enable and restarts low at
  // every lock, so the first aclk edge always falls on the second gated
  // edge. Test mode forces the gate on, which puts scan_clk on both trees.
  always_ff @(posedge clk) begin
    divider <= aclk_enable;
  end

  assign aclk_enable = divider_enable && !divider;

  wme_clock_gate u_aclk_gate (
    .clk         (root_clk),
    .enable      (aclk_enable),
    .test_enable (test_mode),
    .gated_clk   (aclk)
  );

  assign clk_out  = clk;
  assign aclk_out = aclk;

  // Core domain reset
  wme_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_pin_rst_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n <= core_pin_rst_n && core_lock_ok;
  end

  assign core_rst_n = test_mode ? rst_n : core_reset_n;

  // AXI domain reset
  wme_sync u_axi_reset_sync (
    .clk (aclk),
    .d   (axi_rst_n),
    .q   (axi_pin_rst_n)
  );

  always_ff @(posedge aclk) begin
    axi_reset_n <= axi_pin_rst_n && axi_lock_ok;
  end

  assign aclk_rst_n = test_mode ? axi_rst_n : axi_reset_n;

endmodule
