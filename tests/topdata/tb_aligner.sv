// -----------------------------------------------------------------------------
// tb_aligner.sv
// Aligner testbench against a sample-level reference
// -----------------------------------------------------------------------------
module tb_aligner;

  logic               clk;
  logic               rst_n;
  logic               in_valid;
  logic               in_ready;
  logic [127:0]       in_data;
  logic               in_last;
  logic signed [10:0] skew;
  logic               block_valid;
  logic               block_take;
  logic [127:0]       block_data;
  logic               block_first;
  logic               block_last;

  wme_aligner dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [127:0] data;
    logic         first;
    logic         last;
    longint       accept_edge;
  } block_t;

  block_t      expected [$];
  logic [15:0] record_a [$];
  logic [15:0] record_b [$];
  int          record_beat;
  longint      edge_count;
  int          errors;
  int          blocks_checked;
  int          latency_min;
  int          latency_max;
  int          unloaded_latency_min;
  int          unloaded_latency_max;
  longint      previous_take_edge;
  longint      accepted_beats;
  int          delay_a;
  int          delay_b;
  int          beat_delay;
  longint      expected_writes;
  longint      expected_reads;

  function automatic void reference_beat(logic [127:0] data, logic last, longint accept_edge);
    block_t block;
    int     first_sample;
    int     n;
    for (int i = 0; i < 4; i++) begin
      record_a.push_back(data[32*i +: 16]);
      record_b.push_back(data[32*i+16 +: 16]);
    end
    first_sample = 4 * record_beat;
    for (int i = 0; i < 4; i++) begin
      n = first_sample + i;
      block.data[32*i +: 16]    = (n - delay_a >= 0) ? record_a[n - delay_a] : 16'd0;
      block.data[32*i+16 +: 16] = (n - delay_b >= 0) ? record_b[n - delay_b] : 16'd0;
    end
    if (beat_delay != 0) begin
      expected_writes++;
      if (record_beat >= beat_delay) expected_reads++;
    end
    block.first       = (record_beat == 0);
    block.last        = last;
    block.accept_edge = accept_edge;
    expected.push_back(block);
    if (last) begin
      record_a.delete();
      record_b.delete();
      record_beat = 0;
    end else begin
      record_beat++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------
  // A block reaches the head two edges after the edge that accepts its beat,
  // or at the edge that takes the block ahead of it, whichever is later.
  longint head_edge;
  logic   head_seen;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rst_n && in_valid && in_ready) begin
      accepted_beats <= accepted_beats + 1;
      reference_beat(in_data, in_last, edge_count + 1);
    end
    if (rst_n && block_valid && block_take) begin
      check_block();
      previous_take_edge <= edge_count + 1;
    end
  end

  always @(negedge clk) begin
    if (rst_n && block_valid && !head_seen) begin
      head_seen = 1'b1;
      head_edge = edge_count;
    end
  end

  task automatic check_block();
    block_t block;
    longint expected_edge;
    int     latency;
    if (expected.size() == 0) begin
      $display("ERROR: block taken with no beat outstanding");
      errors++;
      return;
    end
    block = expected.pop_front();
    if (block.data !== block_data || block.first !== block_first || block.last !== block_last) begin
      if (errors < 10) begin
        $display("ERROR: skew %0d block %0d data %h first %b last %b, expected %h %b %b",
                 skew, blocks_checked, block_data, block_first, block_last,
                 block.data, block.first, block.last);
      end
      errors++;
    end
    expected_edge = block.accept_edge + 2;
    if (previous_take_edge > expected_edge) begin
      expected_edge = previous_take_edge;
    end
    latency = int'(head_edge - block.accept_edge);
    if (!head_seen || head_edge != expected_edge) begin
      if (errors < 10) begin
        $display("ERROR: skew %0d block %0d at head at edge %0d, expected %0d (accepted %0d)",
                 skew, blocks_checked, head_edge, expected_edge, block.accept_edge);
      end
      errors++;
    end
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (previous_take_edge <= block.accept_edge + 2) begin
      if (latency < unloaded_latency_min) unloaded_latency_min = latency;
      if (latency > unloaded_latency_max) unloaded_latency_max = latency;
    end
    blocks_checked++;
    head_seen = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  int valid_percent;
  int take_percent;
  int long_gap_percent;
  int fixed_pattern;

  task automatic send_record(int beats);
    int gap;
    int pattern_step;
    pattern_step = 0;
    for (int beat = 0; beat < beats; beat++) begin
      // Gap ahead of the beat
      if (fixed_pattern != 0) begin
        // Beats at cycles 0, 2, 3, 5, 6 and so on
        gap = (pattern_step % 2 == 1) ? 1 : 0;
        pattern_step++;
      end else if ($urandom_range(99) < long_gap_percent) begin
        gap = $urandom_range(300, 1);
      end else begin
        gap = 0;
        while ($urandom_range(99) >= valid_percent) gap++;
      end
      repeat (gap) @(negedge clk);
      in_valid <= 1'b1;
      in_last  <= (beat == beats - 1);
      for (int i = 0; i < 4; i++) begin
        in_data[32*i +: 32] <= $urandom();
      end
      @(posedge clk);
      while (!in_ready) @(posedge clk);
      @(negedge clk);
      in_valid <= 1'b0;
      in_last  <= 1'b0;
      in_data  <= 'x;
    end
  endtask

  always @(negedge clk) begin
    block_take <= rst_n && ($urandom_range(99) < take_percent);
  end

  task automatic drain();
    int timeout;
    timeout = 0;
    while (expected.size() != 0 && timeout < 5000) begin
      @(negedge clk);
      timeout++;
    end
    if (expected.size() != 0) begin
      $display("ERROR: %0d blocks never left the aligner", expected.size());
      errors++;
      expected.delete();
    end
    repeat (4) @(negedge clk);
  endtask

  // Each beat is written to the delay line once and read once when D > 0
  function automatic int sram_writes();
    return dut.g_delay_line[0].u_sram.u_ram.write_count + dut.g_delay_line[1].u_sram.u_ram.write_count;
  endfunction

  function automatic int sram_reads();
    return dut.g_delay_line[0].u_sram.u_ram.read_count + dut.g_delay_line[1].u_sram.u_ram.read_count;
  endfunction

  task automatic set_skew(int skew_value);
    skew       = 11'(skew_value);
    delay_a    = (skew_value < 0) ? -skew_value : 0;
    delay_b    = (skew_value > 0) ? skew_value : 0;
    beat_delay = (delay_a + delay_b) / 4;
  endtask

  task automatic check_sram_accesses();
    if (longint'(sram_writes()) != expected_writes || longint'(sram_reads()) != expected_reads) begin
      $display("ERROR: skew %0d delay line writes %0d reads %0d, expected %0d %0d",
               skew, sram_writes(), sram_reads(), expected_writes, expected_reads);
      errors++;
    end
  endtask

  task automatic run_case(int skew_value, int records, int valid_pct, int take_pct,
                          int long_gap_pct, int pattern, int max_beats);
    int errors_before;
    int beats;
    errors_before         = errors;
    set_skew(skew_value);
    valid_percent         = valid_pct;
    take_percent          = take_pct;
    long_gap_percent      = long_gap_pct;
    fixed_pattern         = pattern;
    latency_min           = 1000000;
    latency_max           = 0;
    unloaded_latency_min  = 1000000;
    unloaded_latency_max  = 0;
    blocks_checked        = 0;
    repeat (4) @(negedge clk);
    for (int record = 0; record < records; record++) begin
      // Odd and even lengths, single beats and records past the delay line
      case (record % 4)
        0: beats = 1;
        1: beats = 2 * $urandom_range(max_beats / 2, 1) + 1;
        2: beats = 2 * $urandom_range(max_beats / 2, 1);
        default: beats = $urandom_range(max_beats, 1);
      endcase
      send_record(beats);
    end
    drain();
    check_sram_accesses();
    $display("case skew %5d valid %3d%% take %3d%% long gaps %2d%% pattern %0d: %5d blocks, latency %0d..%0d edges (unloaded %0d..%0d), %0d errors",
             skew_value, valid_pct, take_pct, long_gap_pct, pattern, blocks_checked,
             latency_min, latency_max, unloaded_latency_min, unloaded_latency_max,
             errors - errors_before);
  endtask

  // Full-rate stream: one beat every cycle with the head taken every cycle
  task automatic run_throughput(int skew_value, int beats);
    longint start_edge;
    longint start_beats;
    set_skew(skew_value);
    take_percent = 100;
    repeat (4) @(negedge clk);
    start_edge  = edge_count;
    start_beats = accepted_beats;
    in_valid <= 1'b1;
    for (int beat = 0; beat < beats; beat++) begin
      in_last <= (beat % 97 == 96);
      for (int i = 0; i < 4; i++) begin
        in_data[32*i +: 32] <= $urandom();
      end
      @(posedge clk);
      while (!in_ready) @(posedge clk);
      @(negedge clk);
    end
    in_last  <= 1'b1;
    for (int i = 0; i < 4; i++) begin
      in_data[32*i +: 32] <= $urandom();
    end
    @(posedge clk);
    while (!in_ready) @(posedge clk);
    @(negedge clk);
    in_valid <= 1'b0;
    in_last  <= 1'b0;
    $display("throughput skew %5d: %0d beats in %0d cycles",
             skew_value, accepted_beats - start_beats, edge_count - start_edge);
    if (edge_count - start_edge > longint'(beats + 2)) begin
      $display("ERROR: stream stalled");
      errors++;
    end
    drain();
    check_sram_accesses();
  endtask

  int skew_list [] = '{0, 1, 7, 1023, -1023, 3, 4, 5, 8, -4, -6, 255, -513, 1020};
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors             = 0;
    expected_writes    = 0;
    expected_reads     = 0;
    beat_delay         = 0;
    edge_count         = 0;
    accepted_beats     = 0;
    record_beat        = 0;
    previous_take_edge = 0;
    head_seen          = 1'b0;
    rst_n              = 1'b0;
    in_valid           = 1'b0;
    in_last            = 1'b0;
    in_data            = '0;
    skew               = '0;
    take_percent       = 100;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    foreach (skew_list[index]) begin
      run_case(skew_list[index], 24, 100, 100, 0, 0, 40);
      run_case(skew_list[index], 24, 50, 100, 5, 0, 40);
      run_case(skew_list[index], 24, 70, 40, 2, 0, 40);
      run_case(skew_list[index], 8, 100, 100, 0, 1, 40);
      run_case(skew_list[index], 6, 80, 70, 0, 0, 1300);
      run_throughput(skew_list[index], 500);
    end

    $display("accepted beats %0d, delay line writes %0d, reads %0d", accepted_beats, sram_writes(), sram_reads());
    if (errors == 0) begin
      $display("PASS tb_aligner");
    end else begin
      $display("FAIL tb_aligner: %0d errors", errors);
    end
    $finish;
  end

endmodule
