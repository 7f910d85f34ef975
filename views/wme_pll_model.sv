// -----------------------------------------------------------------------------
// wme_pll_model.sv
// Simulation model of the PLL macro
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module wme_pll (
  input  wire       REF_CLK,
  input  wire       RESET,
  input  wire       ENABLE,
  input  wire [5:0] DIV,
  output reg        CLK_OUT,
  output reg        LOCK,
  inout  wire       VDDPLL,
  inout  wire       VSSPLL
);

  localparam int LOCK_CYCLES = 32;

  realtime last_edge     = 0.0;
  realtime period        = 0.0;
  bit      period_known  = 1'b0;
  bit      running       = 1'b0;
  int      lock_count    = 0;
  int      generation    = 0;

  initial begin
    CLK_OUT = 1'b0;
    LOCK    = 1'b0;
  end

  task automatic stop_output();
    running      = 1'b0;
    period_known = 1'b0;
    lock_count   = 0;
    generation++;
    CLK_OUT      = 1'b0;
    LOCK         = 1'b0;
  endtask

  // Reset or disable stops the output at once
  always @(posedge RESET or negedge ENABLE) begin
    stop_output();
  end

  // Reference edges measure the period and start DIV output cycles each,
  // placed at absolute times so that the output stays in phase with the
  // reference.
  always @(posedge REF_CLK) begin
    if (!RESET && ENABLE && DIV != 6'd0) begin
      if (last_edge > 0.0) begin
        period       = $realtime - last_edge;
        period_known = 1'b1;
      end
      if (period_known) begin
        running = 1'b1;
        if (lock_count < LOCK_CYCLES) begin
          lock_count++;
        end else begin
          LOCK = 1'b1;
        end
        fork
          output_cycles($realtime, period / DIV, int'(DIV), generation);
        join_none
      end
    end
    last_edge = $realtime;
  end

  task automatic output_cycles(realtime start, realtime output_period, int cycles, int owner);
    for (int k = 0; k < cycles; k++) begin
      if (k != 0) begin
        #(start + k * output_period - $realtime);
      end
      if (owner != generation) return;
      CLK_OUT = 1'b1;
      #(start + (k + 0.5) * output_period - $realtime);
      if (owner != generation) return;
      CLK_OUT = 1'b0;
    end
  endtask

  // A reference that stops for more than two periods drops lock. The period
  // is measured again when the reference returns.
  always begin
    if (period_known) begin
      #(period / 2.0);
      if (period_known && ($realtime - last_edge > 2.0 * period)) begin
        stop_output();
        last_edge = 0.0;
      end
    end else begin
      @(posedge REF_CLK or posedge period_known);
    end
  end

endmodule
