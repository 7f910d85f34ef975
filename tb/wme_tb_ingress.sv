// -----------------------------------------------------------------------------
// wme_tb_ingress.sv
// Ingress beat driver with scheduled gaps
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module wme_tb_ingress #(
  parameter int BEAT_LIMIT = 8192
) (
  input  logic         clk,
  input  int unsigned  cycle,
  output logic         in_valid,
  input  logic         in_ready,
  output logic [127:0] in_data,
  output logic         in_last
);

  // Gap modes
  localparam int GAP_NONE     = 0;
  localparam int GAP_RANDOM   = 1;
  localparam int GAP_SCHEDULE = 2;

  // Beat store, one {in_last, in_data} per line of a case file
  logic [131:0] beats [0:BEAT_LIMIT-1];
  int           gap_before [0:BEAT_LIMIT-1];
  int unsigned  accept_cycle [0:BEAT_LIMIT-1];

  int  count;
  int  accepted;
  int  gap_mode;
  int  gap_max;
  bit  running;
  bit  stop_request;
  int  wait_left;
  bit  ready_seen;
  int unsigned accepted_total;

  initial begin
    in_valid       = 1'b0;
    in_data        = '0;
    in_last        = 1'b0;
    count          = 0;
    accepted       = 0;
    gap_mode       = GAP_NONE;
    gap_max        = 0;
    running        = 1'b0;
    stop_request   = 1'b0;
    wait_left      = 0;
    ready_seen     = 1'b0;
    accepted_total = 0;
    for (int i = 0; i < BEAT_LIMIT; i++) begin
      beats[i]        = '0;
      gap_before[i]   = 0;
      accept_cycle[i] = 0;
    end
  end

  function automatic int next_gap(input int index);
    case (gap_mode)
      GAP_RANDOM:   return $urandom_range(gap_max, 0);
      GAP_SCHEDULE: return gap_before[index];
      default:      return 0;
    endcase
  endfunction

  // Start sending beats 0 to number - 1
  task automatic start(input int number);
    count        = number;
    accepted     = 0;
    stop_request = 1'b0;
    wait_left    = next_gap(0);
    running      = 1'b1;
  endtask

  task automatic stop();
    stop_request = 1'b1;
  endtask

  // Drop the beat at once, as a neighbor held in reset by pll_lock does
  task automatic drop();
    running      = 1'b0;
    stop_request = 1'b0;
    in_valid     = 1'b0;
    in_last      = 1'b0;
  endtask

  function automatic bit done();
    return !running || accepted >= count;
  endfunction

  // Drive 0.1 ns after each edge, sample in_ready 0.1 ns later
  initial begin
    forever begin
      @(posedge clk);
      #0.1;

      if (in_valid && ready_seen) begin
        if (running && accepted < count) begin
          accept_cycle[accepted] = cycle;
          accepted++;
          accepted_total++;
          wait_left = next_gap(accepted);
        end
        in_valid = 1'b0;
        in_last  = 1'($urandom);
        in_data  = {$urandom, $urandom, $urandom, $urandom};
      end

      if (stop_request) begin
        running      = 1'b0;
        stop_request = 1'b0;
        in_valid     = 1'b0;
        in_last      = 1'b0;
      end

      if (running && !in_valid && accepted < count) begin
        if (wait_left > 0) begin
          wait_left--;
        end
        else begin
          in_valid = 1'b1;
          in_last  = beats[accepted][128];
          in_data  = beats[accepted][127:0];
        end
      end

      #0.1;
      ready_seen = in_ready;
    end
  end

endmodule
