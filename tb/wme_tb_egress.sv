// -----------------------------------------------------------------------------
// wme_tb_egress.sv
// Egress monitor, back-pressure and scoreboard
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module wme_tb_egress #(
  parameter int BEAT_LIMIT = 8192
) (
  input  logic         clk,
  input  int unsigned  cycle,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [127:0] out_data,
  input  logic         out_last,
  input  logic [1:0]   out_tag
);

  // Back-pressure modes
  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_LOW     = 3;

  // Expected and received beats, {out_last, 1'b0, out_tag, out_data}
  logic [131:0] expected [0:BEAT_LIMIT-1];
  logic [131:0] received_beat [0:BEAT_LIMIT-1];
  int unsigned  appear_cycle [0:BEAT_LIMIT-1];

  int expect_count;
  int received;
  int unsigned received_total;
  int ready_mode;
  int ready_percent;
  int stretch_low_max;
  int stretch_high_max;
  int stretch_left;
  bit stretch_high;
  bit hold_check;
  bit compare;
  int errors;
  int shown;

  bit           valid_seen;
  logic [131:0] beat_seen;
  bit           transferred;

  initial begin
    out_ready           = 1'b0;
    expect_count        = 0;
    received            = 0;
    received_total      = 0;
    ready_mode          = READY_ALWAYS;
    ready_percent       = 100;
    stretch_low_max     = 1;
    stretch_high_max    = 1;
    stretch_left        = 0;
    stretch_high        = 1'b1;
    hold_check          = 1'b1;
    compare             = 1'b1;
    errors              = 0;
    shown               = 0;
    valid_seen          = 1'b0;
    beat_seen           = '0;
    transferred         = 1'b0;
    for (int i = 0; i < BEAT_LIMIT; i++) begin
      expected[i]      = '0;
      received_beat[i] = '0;
      appear_cycle[i]  = 0;
    end
  end

  task automatic note(input string text);
    errors++;
    if (shown < 4) begin
      $display("MISMATCH egress: %s", text);
      shown++;
    end
  endtask

  // Expect beats 0 to number - 1 of the expected store
  task automatic expect_beats(input int number);
    expect_count = number;
    received     = 0;
  endtask

  // The port fell at once on a loss of lock, so the last sample is void and
  // no further beat belongs to the traffic before it
  task automatic lock_lost();
    valid_seen   = 1'b0;
    hold_check   = 1'b0;
    expect_count = received;
  endtask

  function automatic bit done();
    return received >= expect_count;
  endfunction

  function automatic string show(input logic [131:0] beat);
    return $sformatf("last %0d tag %0d data %032h", beat[131], beat[129:128], beat[127:0]);
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_RANDOM: begin
        return ($urandom_range(99, 0) < ready_percent);
      end
      READY_STRETCH: begin
        if (stretch_left == 0) begin
          stretch_high = !stretch_high;
          stretch_left = stretch_high ? $urandom_range(stretch_high_max, 1) : $urandom_range(stretch_low_max, 1);
        end
        stretch_left--;
        return stretch_high;
      end
      READY_LOW: begin
        return 1'b0;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  // Drive out_ready 0.1 ns after each edge, sample the port 0.1 ns later
  initial begin
    forever begin
      @(posedge clk);
      #0.1;

      // Transfer at this edge
      transferred = 1'b0;
      if (out_ready && valid_seen) begin
        transferred = 1'b1;
        received_total++;
        if (received >= expect_count) begin
          note($sformatf("unexpected beat after %0d beats: %s", received, show(beat_seen)));
        end
        else begin
          received_beat[received] = beat_seen;
          if (compare && beat_seen !== expected[received]) begin
            note($sformatf("beat %0d: got %s, expected %s", received, show(beat_seen), show(expected[received])));
          end
        end
        received++;
      end

      out_ready = next_ready();

      #0.1;
      if (hold_check && valid_seen && !transferred) begin
        if (!out_valid || {out_last, 1'b0, out_tag, out_data} !== beat_seen) begin
          note($sformatf("beat %0d changed while held back: %s", received, show(beat_seen)));
        end
      end
      if (out_valid && (!valid_seen || transferred) && received < BEAT_LIMIT) begin
        appear_cycle[received] = cycle;
      end
      valid_seen = out_valid;
      beat_seen  = {out_last, 1'b0, out_tag, out_data};
    end
  end

endmodule
