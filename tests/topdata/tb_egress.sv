// -----------------------------------------------------------------------------
// tb_egress.sv
// Egress buffer testbench with credit accounting
// -----------------------------------------------------------------------------
module tb_egress;

  localparam int DEPTH = 16;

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

  beat_t  expected [$];
  int     credits;
  int     credits_min;
  int     errors;
  longint edge_count;
  longint beats_sent;
  longint beats_left;
  longint credit_pulses;
  int     latency_min;
  int     latency_max;
  logic   left_last_edge;
  int     send_percent;
  int     ready_percent;
  int     ready_hold;

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    beat_t  beat;
    int     latency;
    edge_count <= edge_count + 1;
    if (rst_n) begin
      if (result_valid) begin
        beat.data      = result_data;
        beat.tag       = result_tag;
        beat.last      = result_last;
        beat.send_edge = edge_count + 1;
        expected.push_back(beat);
        beats_sent++;
        credits--;
      end
      if (credit_return) begin
        credits++;
        credit_pulses++;
      end
      if (credit_return !== left_last_edge) begin
        $display("ERROR: credit_return %b at edge %0d, a beat left one edge before: %b",
                 credit_return, edge_count + 1, left_last_edge);
        errors++;
      end
      left_last_edge = out_valid && out_ready;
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
      if (credits < 0 || credits > DEPTH) begin
        $display("ERROR: credit count %0d out of range", credits);
        errors++;
      end
      if (credits < credits_min) credits_min = credits;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer and east neighbour
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    if (rst_n && credits > 0 && $urandom_range(99) < send_percent) begin
      result_valid <= 1'b1;
      result_tag   <= 2'($urandom());
      result_last  <= 1'($urandom());
      for (int i = 0; i < 4; i++) begin
        result_data[32*i +: 32] <= $urandom();
      end
    end else begin
      result_valid <= 1'b0;
    end
    if (ready_hold > 0) begin
      ready_hold--;
      out_ready <= 1'b0;
    end else begin
      out_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  task automatic run_case(int send_pct, int ready_pct, int stall_cycles, int cycles);
    int errors_before;
    longint sent_before;
    errors_before = errors;
    sent_before   = beats_sent;
    latency_min   = 1000000;
    latency_max   = 0;
    credits_min   = DEPTH;
    send_percent  = send_pct;
    ready_percent = ready_pct;
    ready_hold    = stall_cycles;
    repeat (cycles) @(negedge clk);
    send_percent  = 0;
    ready_percent = 100;
    repeat (DEPTH + 8) @(negedge clk);
    if (expected.size() != 0 || credits != DEPTH) begin
      $display("ERROR: %0d beats outstanding and %0d credits after the drain", expected.size(), credits);
      errors++;
    end
    $display("case send %3d%% ready %3d%% stall %3d: %6d beats, latency %0d..%0d edges, fewest credits %0d, %0d errors",
             send_pct, ready_pct, stall_cycles, beats_sent - sent_before,
             latency_min, latency_max, credits_min, errors - errors_before);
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
    credits        = DEPTH;
    left_last_edge = 1'b0;
    send_percent   = 0;
    ready_percent  = 100;
    ready_hold     = 0;
    rst_n          = 1'b0;
    result_valid   = 1'b0;
    result_data    = '0;
    result_tag     = '0;
    result_last    = 1'b0;
    out_ready      = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    run_case(100, 100, 0, 2000);
    run_case(30, 100, 0, 2000);
    run_case(100, 50, 0, 4000);
    run_case(100, 10, 0, 4000);
    run_case(60, 70, 0, 4000);
    run_case(100, 100, 200, 1000);
    run_case(100, 90, 40, 4000);

    if (credit_pulses != beats_left) begin
      $display("ERROR: %0d credit pulses for %0d beats", credit_pulses, beats_left);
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
