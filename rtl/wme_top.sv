// -----------------------------------------------------------------------------
// wme_top.sv
// Waveform math engine top level
// -----------------------------------------------------------------------------
module wme_top (
  // Ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,

  // Egress
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [1:0]   out_tag,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // PLL
  input  logic         pll_ref_clk,
  input  logic         pll_reset,
  input  logic         pll_enable,
  input  logic [5:0]   pll_div,
  output logic         pll_lock,

  // Resets and forwarded clocks
  input  logic         rst_n,
  input  logic         axi_rst_n,
  output logic         clk_out,
  output logic         aclk_out,

  // Test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  logic         pll_clk;
  logic         clk;
  logic         aclk;
  logic         core_rst_n;
  logic         aclk_rst_n;
  logic         lock_ok;

  logic         aligner_in_ready;
  logic         in_valid_open;
  logic         out_ready_open;
  logic         axi_awvalid_open;
  logic         axi_wvalid_open;
  logic         axi_bready_open;
  logic         axi_arvalid_open;
  logic         axi_rready_open;
  logic         egress_out_valid;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic         axi_arready;
  logic         axi_rvalid;

  logic         block_valid;
  logic         block_take;
  logic [127:0] block_data;
  logic         block_first;
  logic         block_last;
  logic         credit_return;

  logic         run;
  logic [7:0]   prog_start;
  logic [7:0]   prog_end;
  logic [10:0]  skew;
  logic [7:0]   seglen;
  logic         busy;
  logic         oplist_request;
  logic         oplist_write;
  logic [7:0]   oplist_index;
  logic [63:0]  oplist_write_data;
  logic         oplist_done;
  logic [63:0]  oplist_read_data;

  logic         core_request;
  logic         core_request_write;
  logic [11:0]  core_request_address;
  logic [31:0]  core_request_write_data;
  logic         core_acknowledge;
  logic         core_response_error;
  logic [31:0]  core_response_read_data;

  logic         sample_valid;
  logic [1:0]   sample_slot;
  logic [127:0] sample_data;
  logic         uop_valid;
  logic [3:0]   uop_opcode;
  logic [55:0]  uop_fields;
  logic [63:0]  uop_word;
  logic [7:0]   uop_addr;
  logic         uop_last;
  logic         uop_rd_en;
  logic [1:0]   uop_rd_bank;
  logic [7:0]   uop_rd_addr;
  logic         carry_valid;
  logic         carry_deriv;
  logic [1:0]   carry_ctx;
  logic         carry_first;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   lane_result_valid;
  logic [127:0] lane_result_data;
  logic [7:0]   lane_result_tag;
  logic [3:0]   lane_result_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] lane_carry_out;
  logic [7:0]   lane_carry_out_code;
  logic [267:0] lane_carry_in;
  logic [7:0]   lane_carry_in_code;
  logic [3:0]   lane_saturated;
  logic         carry_saturated;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  // The PLL supply pins are connected in the power grid, not in the netlist
  /* verilator lint_off PINMISSING */
  wme_pll u_pll (
    .REF_CLK (pll_ref_clk),
    .RESET   (pll_reset),
    .ENABLE  (pll_enable),
    .DIV     (pll_div),
    .CLK_OUT (pll_clk),
    .LOCK    (pll_lock)
  );
  /* verilator lint_on PINMISSING */

  wme_clock_reset u_clock_reset (
    .pll_clk    (pll_clk),
    .pll_lock   (pll_lock),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .axi_rst_n  (axi_rst_n),
    .clk        (clk),
    .aclk       (aclk),
    .core_rst_n (core_rst_n),
    .aclk_rst_n (aclk_rst_n),
    .lock_ok    (lock_ok),
    .clk_out    (clk_out),
    .aclk_out   (aclk_out)
  );

  // Handshake outputs fall at once when lock is lost. The handshake inputs
  // reach the units through the same lock_ok term, so that a unit counts a
  // transfer only at an edge at which its pin showed ready or valid.
  assign in_valid_open      = in_valid && lock_ok;
  assign out_ready_open     = out_ready && lock_ok;
  assign axi_awvalid_open   = s_axi_awvalid && lock_ok;
  assign axi_wvalid_open    = s_axi_wvalid && lock_ok;
  assign axi_bready_open    = s_axi_bready && lock_ok;
  assign axi_arvalid_open   = s_axi_arvalid && lock_ok;
  assign axi_rready_open    = s_axi_rready && lock_ok;

  assign in_ready      = aligner_in_ready && lock_ok;
  assign out_valid     = egress_out_valid && lock_ok;
  assign s_axi_awready = axi_awready && lock_ok;
  assign s_axi_wready  = axi_wready && lock_ok;
  assign s_axi_bvalid  = axi_bvalid && lock_ok;
  assign s_axi_arready = axi_arready && lock_ok;
  assign s_axi_rvalid  = axi_rvalid && lock_ok;

  // The constraints take the rise of lock_ok as a false path to out_valid and
  // the AXI4-Lite ready and valid outputs. This holds while those registers
  // are still low from their resets when lock_ok rises.
  // The check waits for LOCK, since before the first root clock edge a
  // simulation that starts from random register values has not yet applied
  // the clear that LOCK holds on the lock synchronizer.
  // Simulators without concurrent assertions define NO_CONCURRENT_ASSERTIONS.
`ifndef NO_CONCURRENT_ASSERTIONS
  lock_ok_rise_quiet: assert property (@(posedge clk) disable iff (!pll_lock) $rose(lock_ok) |->
    !(egress_out_valid || axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid));
`endif

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  wme_axi_slave u_axi_slave (
    .aclk               (aclk),
    .rst_n              (aclk_rst_n),
    .s_axi_awvalid      (axi_awvalid_open),
    .s_axi_awready      (axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (axi_wvalid_open),
    .s_axi_wready       (axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (axi_bvalid),
    .s_axi_bready       (axi_bready_open),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (axi_arvalid_open),
    .s_axi_arready      (axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (axi_rvalid),
    .s_axi_rready       (axi_rready_open),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .core_rst_n         (core_rst_n),
    .request            (core_request),
    .request_write      (core_request_write),
    .request_address    (core_request_address),
    .request_write_data (core_request_write_data),
    .acknowledge        (core_acknowledge),
    .response_error     (core_response_error),
    .response_read_data (core_response_read_data)
  );

  wme_core_regs u_core_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .request            (core_request),
    .request_write      (core_request_write),
    .request_address    (core_request_address),
    .request_write_data (core_request_write_data),
    .acknowledge        (core_acknowledge),
    .response_error     (core_response_error),
    .response_read_data (core_response_read_data),
    .run                (run),
    .prog_start         (prog_start),
    .prog_end           (prog_end),
    .skew               (skew),
    .seglen             (seglen),
    .busy               (busy),
    .oplist_request     (oplist_request),
    .oplist_write       (oplist_write),
    .oplist_index       (oplist_index),
    .oplist_write_data  (oplist_write_data),
    .oplist_done        (oplist_done),
    .oplist_read_data   (oplist_read_data),
    .lane_saturated     (lane_saturated),
    .carry_saturated    (carry_saturated)
  );

  wme_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .run               (run),
    .prog_start        (prog_start),
    .prog_end          (prog_end),
    .seglen            (seglen),
    .busy              (busy),
    .oplist_request    (oplist_request),
    .oplist_write      (oplist_write),
    .oplist_index      (oplist_index),
    .oplist_write_data (oplist_write_data),
    .oplist_done       (oplist_done),
    .oplist_read_data  (oplist_read_data),
    .block_valid       (block_valid),
    .block_take        (block_take),
    .block_data        (block_data),
    .block_first       (block_first),
    .block_last        (block_last),
    .credit_return     (credit_return),
    .sample_valid      (sample_valid),
    .sample_slot       (sample_slot),
    .sample_data       (sample_data),
    .uop_valid         (uop_valid),
    .uop_opcode        (uop_opcode),
    .uop_fields        (uop_fields),
    .uop_addr          (uop_addr),
    .uop_last          (uop_last),
    .uop_rd_en         (uop_rd_en),
    .uop_rd_bank       (uop_rd_bank),
    .uop_rd_addr       (uop_rd_addr),
    .carry_valid       (carry_valid),
    .carry_deriv       (carry_deriv),
    .carry_ctx         (carry_ctx),
    .carry_first       (carry_first)
  );

  // ---------------------------------------------------------------------------
  // Data path
  // ---------------------------------------------------------------------------
  wme_aligner u_aligner (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (in_valid_open),
    .in_ready    (aligner_in_ready),
    .in_data     (in_data),
    .in_last     (in_last),
    .skew        (skew),
    .block_valid (block_valid),
    .block_take  (block_take),
    .block_data  (block_data),
    .block_first (block_first),
    .block_last  (block_last)
  );

  wme_carry_network u_carry_network (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .issue_valid    (carry_valid),
    .issue_deriv    (carry_deriv),
    .issue_ctx      (carry_ctx),
    .issue_first    (carry_first),
    .carry_out      (lane_carry_out),
    .carry_out_code (lane_carry_out_code),
    .carry_in       (lane_carry_in),
    .carry_in_code  (lane_carry_in_code),
    .saturated      (carry_saturated)
  );

  // Only lane 0's result control is used, since the lanes run in lockstep
  wme_egress u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .result_valid  (lane_result_valid[0]),
    .result_data   (lane_result_data),
    .result_tag    (lane_result_tag[1:0]),
    .result_last   (lane_result_last[0]),
    .out_valid     (egress_out_valid),
    .out_ready     (out_ready_open),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_tag       (out_tag),
    .credit_return (credit_return)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  // The lane reads neither CONSUME, LAST and BLK (bits 59:56) nor CTX (bits
  // 55:54), which the carry network takes from its own register, so those
  // lane pins are tied low.
  assign uop_word = {uop_opcode, 6'b000000, uop_fields[53:0]};

  wme_lane u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .sample_valid   (sample_valid),
    .sample_slot    (sample_slot),
    .sample_a       (sample_data[15:0]),
    .sample_b       (sample_data[31:16]),
    .uop_valid      (uop_valid),
    .uop_word       (uop_word),
    .uop_addr       (uop_addr),
    .uop_last       (uop_last),
    .uop_rd_en      (uop_rd_en),
    .uop_rd_bank    (uop_rd_bank),
    .uop_rd_addr    (uop_rd_addr),
    .result_valid   (lane_result_valid[0]),
    .result_data    (lane_result_data[31:0]),
    .result_tag     (lane_result_tag[1:0]),
    .result_last    (lane_result_last[0]),
    .carry_out      (lane_carry_out[63:0]),
    .carry_out_code (lane_carry_out_code[1:0]),
    .carry_in       (lane_carry_in[66:0]),
    .carry_in_code  (lane_carry_in_code[1:0]),
    .status_sat     (lane_saturated[0])
  );

  wme_lane u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .sample_valid   (sample_valid),
    .sample_slot    (sample_slot),
    .sample_a       (sample_data[47:32]),
    .sample_b       (sample_data[63:48]),
    .uop_valid      (uop_valid),
    .uop_word       (uop_word),
    .uop_addr       (uop_addr),
    .uop_last       (uop_last),
    .uop_rd_en      (uop_rd_en),
    .uop_rd_bank    (uop_rd_bank),
    .uop_rd_addr    (uop_rd_addr),
    .result_valid   (lane_result_valid[1]),
    .result_data    (lane_result_data[63:32]),
    .result_tag     (lane_result_tag[3:2]),
    .result_last    (lane_result_last[1]),
    .carry_out      (lane_carry_out[127:64]),
    .carry_out_code (lane_carry_out_code[3:2]),
    .carry_in       (lane_carry_in[133:67]),
    .carry_in_code  (lane_carry_in_code[3:2]),
    .status_sat     (lane_saturated[1])
  );

  wme_lane u_lane2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .sample_valid   (sample_valid),
    .sample_slot    (sample_slot),
    .sample_a       (sample_data[79:64]),
    .sample_b       (sample_data[95:80]),
    .uop_valid      (uop_valid),
    .uop_word       (uop_word),
    .uop_addr       (uop_addr),
    .uop_last       (uop_last),
    .uop_rd_en      (uop_rd_en),
    .uop_rd_bank    (uop_rd_bank),
    .uop_rd_addr    (uop_rd_addr),
    .result_valid   (lane_result_valid[2]),
    .result_data    (lane_result_data[95:64]),
    .result_tag     (lane_result_tag[5:4]),
    .result_last    (lane_result_last[2]),
    .carry_out      (lane_carry_out[191:128]),
    .carry_out_code (lane_carry_out_code[5:4]),
    .carry_in       (lane_carry_in[200:134]),
    .carry_in_code  (lane_carry_in_code[5:4]),
    .status_sat     (lane_saturated[2])
  );

  wme_lane u_lane3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .sample_valid   (sample_valid),
    .sample_slot    (sample_slot),
    .sample_a       (sample_data[111:96]),
    .sample_b       (sample_data[127:112]),
    .uop_valid      (uop_valid),
    .uop_word       (uop_word),
    .uop_addr       (uop_addr),
    .uop_last       (uop_last),
    .uop_rd_en      (uop_rd_en),
    .uop_rd_bank    (uop_rd_bank),
    .uop_rd_addr    (uop_rd_addr),
    .result_valid   (lane_result_valid[3]),
    .result_data    (lane_result_data[127:96]),
    .result_tag     (lane_result_tag[7:6]),
    .result_last    (lane_result_last[3]),
    .carry_out      (lane_carry_out[255:192]),
    .carry_out_code (lane_carry_out_code[7:6]),
    .carry_in       (lane_carry_in[267:201]),
    .carry_in_code  (lane_carry_in_code[7:6]),
    .status_sat     (lane_saturated[3])
  );

  // Top-level scan chains are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

endmodule
