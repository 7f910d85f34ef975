// -----------------------------------------------------------------------------
// wme_sequencer_scoreboard.sv
// Pending write-backs and hazard checks one cycle ahead
// -----------------------------------------------------------------------------
module wme_sequencer_scoreboard
  import wme_pkg::*;
  import wme_sequencer_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  input  logic   flush,
  input  logic   head_valid,
  input  entry_t head,
  input  logic   head_squash,
  input  logic   next_valid,
  input  entry_t next,
  input  logic   advance,
  input  logic   issue,
  output logic   head_clear,
  output logic   read_enable,
  output logic   [1:0] read_bank
);

  localparam int PIPE_DEPTH = 9;

  // Entry j holds the result write at lane edge T + j, where T is the lane
  // edge of the head that is being decided in this cycle. A result is written
  // one edge after its latency and forwarded to a reader issued at the latency,
  // and a bank write lands in the SRAM one edge later still.
  logic       pipe_valid [PIPE_DEPTH];
  logic [6:0] pipe_key   [PIPE_DEPTH];

  // Candidates for the next cycle: 0 the head staying, 1 the next entry
  entry_t candidate     [2];
  logic   inserted      [2];
  logic   clear         [2];
  logic   bank_free     [2];

  assign candidate[0] = head;
  assign candidate[1] = next;
  assign inserted[0]  = 1'b0;
  assign inserted[1]  = head_valid && !head_squash && head.has_dest;

  // Hazards against the state after this edge
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [6:0] key_a;
      logic [6:0] key_b;
      logic [6:0] key_bank;
      logic       pending_a;
      logic       pending_b;
      logic       pending_dest;
      logic       pending_bank;
      logic       slot_taken;

      key_a    = {DST_REG, candidate[c].word[AIDX_LSB +: 5]};
      key_b    = {DST_REG, candidate[c].word[BIDX_LSB +: 5]};
      key_bank = {DST_BANK, 3'b000, candidate[c].bank};

      pending_a    = inserted[c] && (head.dest_key == key_a);
      pending_b    = inserted[c] && (head.dest_key == key_b);
      pending_bank = inserted[c] && (head.dest_key == key_bank);
      for (int j = 3; j < PIPE_DEPTH; j++) begin
        pending_a = pending_a || (pipe_valid[j] && (pipe_key[j] == key_a));
        pending_b = pending_b || (pipe_valid[j] && (pipe_key[j] == key_b));
      end
      for (int j = 0; j < PIPE_DEPTH; j++) begin
        pending_bank = pending_bank || (pipe_valid[j] && (pipe_key[j] == key_bank));
      end

      // Latency 3 checks entries 5 to 8, latency 7 only the head's latency 8
      // write, and latency 8 nothing, since earlier writes land sooner.
      pending_dest = inserted[c] && (head.latency_7 || head.latency_8) && (head.dest_key == candidate[c].dest_key);
      for (int j = 5; j < PIPE_DEPTH; j++) begin
        pending_dest = pending_dest || (pipe_valid[j] && (pipe_key[j] == candidate[c].dest_key));
      end
      slot_taken = (candidate[c].latency_3 && (pipe_valid[5] || pending_dest))
                || (candidate[c].latency_7 && inserted[c] && head.latency_8);

      bank_free[c] = !pending_bank;
      clear[c]     = !(candidate[c].reads_reg_a && pending_a)
                  && !(candidate[c].reads_reg_b && pending_b)
                  && !(candidate[c].has_dest && slot_taken)
                  && !(candidate[c].reads_bank && pending_bank);
    end
  end

  // Registered decision for the entry at the head in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_clear  <= 1'b0;
      read_enable <= 1'b0;
    end else if (advance) begin
      head_clear  <= next_valid && clear[1];
      read_enable <= next_valid && next.reads_bank && bank_free[1];
    end else begin
      head_clear  <= head_valid && clear[0];
      read_enable <= head_valid && head.reads_bank && bank_free[0];
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= advance ? next.bank : head.bank;
  end

  // Pending write-back pipe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < PIPE_DEPTH; j++) begin
        pipe_valid[j] <= 1'b0;
      end
    end else begin
      for (int j = 0; j < PIPE_DEPTH - 1; j++) begin
        pipe_valid[j] <= pipe_valid[j + 1];
      end
      pipe_valid[PIPE_DEPTH - 1] <= 1'b0;
      if (issue && head.has_dest) begin
        pipe_valid[LAT_ARITH] <= pipe_valid[LAT_ARITH + 1] || head.latency_3;
        pipe_valid[LAT_DERIV] <= pipe_valid[LAT_DERIV + 1] || head.latency_7;
        pipe_valid[LAT_INTEG] <= head.latency_8;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PIPE_DEPTH - 1; j++) begin
      pipe_key[j] <= pipe_key[j + 1];
    end
    pipe_key[PIPE_DEPTH - 1] <= head.dest_key;
    // Only a write-back takes an entry's key: a micro-operation without a
    // destination leaves the key of an earlier write-back pending there.
    if (issue && head.has_dest && head.latency_3) begin
      pipe_key[LAT_ARITH] <= head.dest_key;
    end
    if (issue && head.has_dest && head.latency_7) begin
      pipe_key[LAT_DERIV] <= head.dest_key;
    end
  end

endmodule
