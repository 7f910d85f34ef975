// -----------------------------------------------------------------------------
// tb_egress.sv
// Egress buffer testbench with credit accounting
// -----------------------------------------------------------------------------
module tb_egress;

  localparam int DEPTH = 16;

  // Channel register, then east port
  localparam int LONE_LATENCY = 2;

  logic         clk;
  logic         rst_n;
  logic         result_valid;
  logic [127:0] result_data;
  logic [1:0]   result_tag;
  logic         result_last;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_last;
  logic [1:0]   out_tag;
  logic         credit_return;

  wme_egress #(.DEPTH(DEPTH)) dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  typedef struct {
    logic [127:0] data;
    logic [1:0]   tag;
    logic         last;
    longint       send_edge;
  } beat_t;

  beat_t        expected [$];
  int           credits;
  int           credits_min;
  int           errors;
  longint       edge_count;
  longint       beats_sent;
  longint       beats_left;
  longint       credit_pulses;
  longint       stall_edges;
  int           latency_min;
  int           latency_max;
  logic         left_last_edge;
  logic         held_last_edge;
  logic [127:0] held_data;
  logic [1:0]   held_tag;
  logic         held_last;
  int           send_percent;
  int           send_once;
  int           ready_percent;
  int           stall_percent;
  int           stall_min;
  int           stall_max;
  int           ready_hold;

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  // The values read here are those of the cycle that ends at this edge.
  always @(posedge clk) begin
    beat_t beat;
    int    latency;
    edge_count++;
    if (rst_n) begin
      if (result_valid) begin
        beat.data      = result_data;
        beat.tag       = result_tag;
        beat.last      = result_last;
        beat.send_edge = edge_count;
        expected.push_back(beat);
        beats_sent++;
        credits--;
      end

      // Credits
      if (credit_return) begin
        credits++;
        credit_pulses++;
      end
      if (credit_return !== left_last_edge) begin
        $display("ERROR: credit_return %b at edge %0d, a beat left one edge before: %b",
                 credit_return, edge_count, left_last_edge);
        errors++;
      end
      left_last_edge = out_valid && out_ready;
      if (credits < 0 || credits > DEPTH) begin
        $display("ERROR: credit count %0d out of range", credits);
        errors++;
      end
      if (credits < credits_min) credits_min = credits;

      // Port handshake
      if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        $display("ERROR: out_valid unknown at edge %0d", edge_count);
        errors++;
      end
      if (!out_valid && (out_last !== 1'b0 || out_tag !== 2'd0)) begin
        $display("ERROR: flags last %b tag %b without a beat at edge %0d", out_last, out_tag, edge_count);
        errors++;
      end
      if (held_last_edge) begin
        stall_edges++;
        if (out_valid !== 1'b1 || out_data !== held_data || out_tag !== held_tag || out_last !== held_last) begin
          if (errors < 10) begin
            $display("ERROR: port changed under a stall at edge %0d: valid %b data %h, held %h",
                     edge_count, out_valid, out_data, held_data);
          end
          errors++;
        end
      end
      held_last_edge = out_valid && !out_ready;
      held_data      = out_data;
      held_tag       = out_tag;
      held_last      = out_last;

      // Beats in order, none lost or repeated
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR: beat left with none outstanding");
          errors++;
        end else begin
          beat = expected.pop_front();
          if (beat.data !== out_data || beat.tag !== out_tag || beat.last !== out_last) begin
            if (errors < 10) begin
              $display("ERROR: beat %0d data %h tag %0d last %b, expected %h %0d %b",
                       beats_left, out_data, out_tag, out_last, beat.data, beat.tag, beat.last);
            end
            errors++;
          end
          latency = int'(edge_count - beat.send_edge);
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          beats_left++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer and east neighbour
  // ---------------------------------------------------------------------------
  // The low word of each beat holds its sequence number.
  always @(negedge clk) begin
    if (rst_n && credits > 0 && (send_once > 0 || $urandom_range(99) < send_percent)) begin
      if (send_once > 0) send_once--;
      result_valid      <= 1'b1;
      result_tag        <= 2'($urandom());
      result_last       <= 1'($urandom());
      result_data[31:0] <= 32'(beats_sent);
      for (int i = 1; i < 4; i++) begin
        result_data[32*i +: 32] <= $urandom();
      end
    end else begin
      result_valid <= 1'b0;
    end

    if (ready_hold > 0) begin
      ready_hold--;
      out_ready <= 1'b0;
    end else if ($urandom_range(99) < stall_percent) begin
      ready_hold = $urandom_range(stall_max, stall_min) - 1;
      out_ready <= 1'b0;
    end else begin
      out_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  task automatic drain();
    send_percent  = 0;
    ready_percent = 100;
    stall_percent = 0;
    ready_hold    = 0;
    repeat (DEPTH + 8) @(negedge clk);
    if (expected.size() != 0 || credits != DEPTH) begin
      $display("ERROR: %0d beats outstanding and %0d credits after the drain", expected.size(), credits);
      errors++;
    end
  endtask

  task automatic run_case(int send_pct, int ready_pct, int stall_pct, int stall_shortest,
                          int stall_longest, int first_stall, bit expect_full, int cycles);
    int     errors_before;
    longint sent_before;
    longint stalls_before;
    errors_before = errors;
    sent_before   = beats_sent;
    stalls_before = stall_edges;
    latency_min   = 1000000;
    latency_max   = 0;
    credits_min   = DEPTH;
    send_percent  = send_pct;
    ready_percent = ready_pct;
    stall_percent = stall_pct;
    stall_min     = stall_shortest;
    stall_max     = stall_longest;
    ready_hold    = first_stall;
    repeat (cycles) @(negedge clk);
    drain();
    if (expect_full && credits_min != 0) begin
      $display("ERROR: the egress never held %0d beats, fewest credits %0d", DEPTH, credits_min);
      errors++;
    end
    $display("case send %3d%% ready %3d%% stalls %2d%% of %3d..%3d: %6d beats, %6d stalled edges, latency %0d..%0d edges, fewest credits %0d, %0d errors",
             send_pct, ready_pct, stall_pct, stall_shortest, stall_longest, beats_sent - sent_before,
             stall_edges - stalls_before, latency_min, latency_max, credits_min, errors - errors_before);
  endtask

  // Every beat is sent alone into an empty egress with the port free
  task automatic run_lone(int beats);
    int errors_before;
    errors_before = errors;
    latency_min   = 1000000;
    latency_max   = 0;
    send_percent  = 0;
    ready_percent = 100;
    stall_percent = 0;
    ready_hold    = 0;
    repeat (4) @(negedge clk);
    for (int i = 0; i < beats; i++) begin
      send_once = 1;
      repeat (LONE_LATENCY + 4) @(negedge clk);
    end
    drain();
    if (latency_min != LONE_LATENCY || latency_max != LONE_LATENCY) begin
      $display("ERROR: lone beat latency %0d..%0d edges, expected %0d", latency_min, latency_max, LONE_LATENCY);
      errors++;
    end
    $display("lone beats %0d: latency %0d..%0d edges, %0d errors",
             beats, latency_min, latency_max, errors - errors_before);
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors         = 0;
    edge_count     = 0;
    beats_sent     = 0;
    beats_left     = 0;
    credit_pulses  = 0;
    stall_edges    = 0;
    credits        = DEPTH;
    left_last_edge = 1'b0;
    held_last_edge = 1'b0;
    send_percent   = 0;
    send_once      = 0;
    ready_percent  = 100;
    stall_percent  = 0;
    stall_min      = 1;
    stall_max      = 1;
    ready_hold     = 0;
    rst_n          = 1'b0;
    result_valid   = 1'b0;
    result_data    = '0;
    result_tag     = '0;
    result_last    = 1'b0;
    out_ready      = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    // Random ready
    run_lone(20);
    run_case(100, 100,  0,   1,   1,   0, 1'b0, 2000);
    run_case( 30, 100,  0,   1,   1,   0, 1'b0, 2000);
    run_case(100,  50,  0,   1,   1,   0, 1'b1, 4000);
    run_case(100,  10,  0,   1,   1,   0, 1'b1, 4000);
    run_case( 60,  70,  0,   1,   1,   0, 1'b0, 4000);

    // Single-cycle stalls
    run_case(100, 100, 30,   1,   1,   0, 1'b0, 4000);
    run_case( 70, 100, 50,   1,   1,   0, 1'b0, 4000);

    // Long stalls
    run_case(100, 100,  0,   1,   1, 200, 1'b1, 1000);
    run_case(100,  95,  2,  30, 300,   0, 1'b1, 8000);
    run_case( 80,  80,  3,   2,  40,   0, 1'b1, 8000);
    run_lone(20);

    if (credit_pulses != beats_left || beats_left != beats_sent) begin
      $display("ERROR: %0d beats sent, %0d left, %0d credit pulses", beats_sent, beats_left, credit_pulses);
      errors++;
    end
    $display("beats sent %0d, left %0d, credit pulses %0d", beats_sent, beats_left, credit_pulses);
    if (errors == 0) begin
      $display("PASS tb_egress");
    end else begin
      $display("FAIL tb_egress: %0d errors", errors);
    end
    $finish;
  end

endmodule
