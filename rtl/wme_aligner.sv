// -----------------------------------------------------------------------------
// wme_aligner.sv
// Channel deskew with SRAM delay line
// -----------------------------------------------------------------------------
module wme_aligner (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [127:0]       in_data,
  input  logic               in_last,
  input  logic signed [10:0] skew,
  output logic               block_valid,
  input  logic               block_take,
  output logic [127:0]       block_data,
  output logic               block_first,
  output logic               block_last
);

  localparam int QUEUE_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Skew decode
  // ---------------------------------------------------------------------------
  logic [9:0]  skew_magnitude;
  logic        delay_channel_a;
  logic [7:0]  beat_delay;
  logic [1:0]  sample_shift;
  logic        delay_line_used;
  logic        write_early;

  assign skew_magnitude = skew[10] ? 10'(-skew) : 10'(skew);

  always_ff @(posedge clk) begin
    delay_channel_a <= skew[10];
    beat_delay      <= skew_magnitude[9:2];
    sample_shift    <= skew_magnitude[1:0];
    delay_line_used <= |skew_magnitude[9:2];
    write_early     <= skew_magnitude[2];
  end

  // ---------------------------------------------------------------------------
  // Ingress port registers
  // ---------------------------------------------------------------------------
  logic         port_valid;
  logic         port_ready;
  logic [127:0] ingress_data;
  logic         ingress_last;
  logic         ingress_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_ready <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    ingress_data <= in_data;
    ingress_last <= in_last;
  end

  assign ingress_valid = port_valid & port_ready;

  // ---------------------------------------------------------------------------
  // Beat index within the record
  // ---------------------------------------------------------------------------
  logic [8:0] beat_index;
  logic       index_wrapped;
  logic       ingress_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index    <= '0;
      index_wrapped <= 1'b0;
    end else if (ingress_valid) begin
      if (ingress_last) begin
        beat_index    <= '0;
        index_wrapped <= 1'b0;
      end else begin
        beat_index    <= beat_index + 9'd1;
        index_wrapped <= index_wrapped | (&beat_index);
      end
    end
  end

  assign ingress_first = (beat_index == '0) & ~index_wrapped;

  // ---------------------------------------------------------------------------
  // Delay line read of beat k - D
  // ---------------------------------------------------------------------------
  logic [9:0] read_difference;
  logic [8:0] read_index;
  logic       delayed_present;
  logic       previous_present;
  logic       read_request;

  assign read_difference  = {1'b0, beat_index} - {2'b00, beat_delay};
  assign read_index       = read_difference[8:0];
  assign delayed_present  = index_wrapped | ~read_difference[9];
  assign previous_present = index_wrapped | (~read_difference[9] & (read_difference[8:0] != '0));
  assign read_request     = ingress_valid & delayed_present & delay_line_used;

  // ---------------------------------------------------------------------------
  // Stage register
  // ---------------------------------------------------------------------------
  logic         stage_valid;
  logic [127:0] stage_data;
  logic         stage_last;
  logic         stage_first;
  logic [8:0]   stage_index;
  logic         stage_delayed_present;
  logic         stage_previous_present;
  logic         stage_read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= ingress_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_data             <= ingress_data;
    stage_last             <= ingress_last;
    stage_first            <= ingress_first;
    stage_index            <= beat_index;
    stage_delayed_present  <= delayed_present;
    stage_previous_present <= previous_present;
    stage_read_bank        <= read_index[0];
  end

  // ---------------------------------------------------------------------------
  // Delay line SRAMs
  // ---------------------------------------------------------------------------
  // Beat j is held in SRAM j[0] at word j[8:1]. Every beat is written once and
  // read once. For an odd D the read of beat k - D goes to the other SRAM
  // than the write of beat k, so the write is made from the ingress register.
  // For an even D both go to one SRAM, so the write is made one cycle later
  // from the stage register, when the next read goes to the other SRAM.
  logic [8:0]   write_index;
  logic         write_request;
  logic [127:0] write_data;
  logic [127:0] sram_read_data [2];

  assign write_index   = write_early ? beat_index : stage_index;
  assign write_request = delay_line_used & (write_early ? ingress_valid : stage_valid);
  assign write_data    = write_early ? ingress_data : stage_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_delay_line
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_address;

    assign bank_write   = write_request & (write_index[0] == 1'(bank));
    assign bank_read    = read_request & (read_index[0] == 1'(bank));
    assign bank_address = bank_write ? write_index[8:1] : read_index[8:1];

    wme_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (bank_write | bank_read),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (write_data),
      .read_data  (sram_read_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Delayed channel selection
  // ---------------------------------------------------------------------------
  // With D = 0 the delayed beat is the current beat, which is not read back.
  logic [127:0] delayed_beat;
  logic [15:0]  delayed_sample  [4];
  logic [15:0]  previous_sample [4];
  logic [15:0]  window          [8];
  logic [15:0]  shifted_sample  [4];

  assign delayed_beat = delay_line_used ? sram_read_data[stage_read_bank] : stage_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      delayed_sample[i] = delay_channel_a ? delayed_beat[32*i +: 16] : delayed_beat[32*i+16 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      previous_sample <= delayed_sample;
    end
  end

  // Funnel shift by r samples
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window[i]   = stage_previous_present ? previous_sample[i] : 16'd0;
      window[i+4] = stage_delayed_present ? delayed_sample[i] : 16'd0;
    end
    for (int i = 0; i < 4; i++) begin
      shifted_sample[i] = window[4 + i - int'(sample_shift)];
    end
  end

  // ---------------------------------------------------------------------------
  // Aligned block
  // ---------------------------------------------------------------------------
  logic [127:0] aligned_data;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      aligned_data[32*i +: 16]    = delay_channel_a ? shifted_sample[i] : stage_data[32*i +: 16];
      aligned_data[32*i+16 +: 16] = delay_channel_a ? stage_data[32*i+16 +: 16] : shifted_sample[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Block queue and ingress flow control
  // ---------------------------------------------------------------------------
  // The pipeline ahead of the queue never stalls. in_ready is cleared while
  // the accepted blocks not yet taken would fill the queue.
  logic       block_pop;
  logic       accept;
  logic [2:0] pending;
  logic [2:0] pending_next;

  wme_aligner_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (130)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (stage_valid),
    .push_entry ({stage_last, stage_first, aligned_data}),
    .take       (block_take),
    .head_valid (block_valid),
    .head_entry ({block_last, block_first, block_data})
  );

  assign accept       = in_valid & in_ready;
  assign block_pop    = block_take & block_valid;
  assign pending_next = pending + 3'(accept) - 3'(block_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= '0;
      in_ready <= 1'b0;
    end else begin
      pending  <= pending_next;
      in_ready <= pending_next < 3'(QUEUE_DEPTH);
    end
  end

endmodule
