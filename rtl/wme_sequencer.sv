// -----------------------------------------------------------------------------
// wme_sequencer.sv
// Pass control, input slots and the issue register
// -----------------------------------------------------------------------------
module wme_sequencer
  import wme_pkg::*;
  import wme_sequencer_pkg::*;
#(
  parameter int EGRESS_DEPTH = 15
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic [7:0]   prog_start,
  input  logic [7:0]   prog_end,
  input  logic [7:0]   seglen,
  output logic         busy,
  input  logic         oplist_request,
  input  logic         oplist_write,
  input  logic [7:0]   oplist_index,
  input  logic [63:0]  oplist_write_data,
  output logic         oplist_done,
  output logic [63:0]  oplist_read_data,
  input  logic         block_valid,
  output logic         block_take,
  input  logic [127:0] block_data,
  input  logic         block_first,
  input  logic         block_last,
  input  logic         credit_return,
  output logic         sample_valid,
  output logic [1:0]   sample_slot,
  output logic [127:0] sample_data,
  output logic         uop_valid,
  output logic [3:0]   uop_opcode,
  output logic [55:0]  uop_fields,
  output logic [7:0]   uop_addr,
  output logic         uop_last,
  output logic         uop_rd_en,
  output logic [1:0]   uop_rd_bank,
  output logic [7:0]   uop_rd_addr,
  output logic         carry_valid,
  output logic         carry_deriv,
  output logic [1:0]   carry_ctx,
  output logic         carry_first
);

  localparam int CREDIT_WIDTH = $clog2(EGRESS_DEPTH + 1);

  // Issue to the last lane effect of an integrate: write-back at T + 8, bank
  // landing, the lane status register and STATUS.SAT.
  localparam int DRAIN_CYCLES = 12;

  logic                    pass_active;
  logic                    start;
  logic                    stop;
  logic                    pass_end;
  logic                    head_valid;
  entry_t                  head;
  logic                    next_valid;
  entry_t                  next;
  logic                    head_clear;
  logic                    head_squash;
  logic                    head_ready;
  logic                    advance;
  logic                    issue;
  logic                    abandon;
  logic                    takes_block;

  logic [3:0]              slot_valid;
  logic [3:0]              slot_first;
  logic [3:0]              slot_last;
  logic [7:0]              slot_index [4];
  logic                    record_ended;
  logic                    pass_consumed;
  logic [7:0]              block_index;
  logic [7:0]              block_index_after;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credits_next;
  logic [3:0]              drain;
  logic [3:0]              drain_next;
  logic [7:0]              candidate_address;

  // Fetch
  wme_sequencer_fetch u_fetch (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .stop              (stop),
    .prog_start        (prog_start),
    .prog_end          (prog_end),
    .advance           (advance),
    .head_valid        (head_valid),
    .head              (head),
    .next_valid        (next_valid),
    .next              (next),
    .oplist_request    (oplist_request),
    .oplist_write      (oplist_write),
    .oplist_index      (oplist_index),
    .oplist_write_data (oplist_write_data),
    .oplist_done       (oplist_done),
    .oplist_read_data  (oplist_read_data)
  );

  // Scoreboard
  wme_sequencer_scoreboard u_scoreboard (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (stop),
    .head_valid  (head_valid),
    .head        (head),
    .head_squash (head_squash),
    .next_valid  (next_valid),
    .next        (next),
    .advance     (advance),
    .issue       (issue),
    .head_clear  (head_clear),
    .read_enable (uop_rd_en),
    .read_bank   (uop_rd_bank)
  );

  // Issue decision
  assign head_squash = head.consume ? record_ended : !slot_valid[head.block_slot];
  assign head_ready  = head_clear
                    && (!head.consume || block_valid)
                    && (!head.emits || (credits != '0));
  assign advance     = pass_active && head_valid && (head_squash || head_ready);
  assign issue       = advance && !head_squash;
  assign takes_block = issue && head.consume;
  assign block_take  = takes_block;

  // A pass that has consumed nothing has had no effect, since every slot was
  // empty, so it is dropped when RUN is clear and no block is waiting.
  assign abandon  = pass_active && head_valid && head.consume && !record_ended && !block_valid
                 && !run && !pass_consumed;
  assign pass_end = advance && head.pass_end;
  assign start    = !pass_active && run;
  assign stop     = (pass_end && !run) || abandon;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
    end else if (start) begin
      pass_active <= 1'b1;
    end else if (stop) begin
      pass_active <= 1'b0;
    end
  end

  // Record position, with the block index kept modulo SEGLEN
  assign block_index_after = (block_index == seglen - 8'd1) ? 8'd0 : block_index + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_index <= 8'd0;
    end else if (takes_block) begin
      block_index <= block_last ? 8'd0 : block_index_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || pass_end) begin
      record_ended  <= 1'b0;
      pass_consumed <= 1'b0;
    end else if (takes_block) begin
      record_ended  <= block_last;
      pass_consumed <= 1'b1;
    end
  end

  // Input slots
  always_ff @(posedge clk) begin
    if (!rst_n || start || pass_end) begin
      slot_valid <= 4'b0000;
    end else if (advance && head.consume) begin
      slot_valid[head.block_slot] <= !record_ended;
    end
  end

  always_ff @(posedge clk) begin
    if (takes_block) begin
      slot_first[head.block_slot]  <= block_first;
      slot_last[head.block_slot]   <= block_last;
      slot_index[head.block_slot]  <= block_index;
    end
  end

  // Bank address of the next cycle's candidate
  logic [7:0] head_index;
  logic [7:0] next_index;
  logic [7:0] head_address;
  logic [7:0] next_address;
  logic       head_takes;

  assign head_takes = head.consume && !record_ended;

  always_comb begin
    head_index = head.consume ? block_index : slot_index[head.block_slot];
    if (next.consume) begin
      if (head_takes) begin
        next_index = block_last ? 8'd0 : block_index_after;
      end else begin
        next_index = block_index;
      end
    end else if (head_takes && (head.block_slot == next.block_slot)) begin
      next_index = block_index;
    end else begin
      next_index = slot_index[next.block_slot];
    end
  end

  assign head_address = head.offset + (head.relative ? head_index : 8'd0);
  assign next_address = next.offset + (next.relative ? next_index : 8'd0);

  always_ff @(posedge clk) begin
    candidate_address <= advance ? next_address : head_address;
  end

  assign uop_rd_addr = candidate_address;

  // Egress credits
  always_comb begin
    credits_next = credits;
    if (issue && head.emits) begin
      credits_next = credits_next - 1'b1;
    end
    if (credit_return) begin
      credits_next = credits_next + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(EGRESS_DEPTH);
    end else begin
      credits <= credits_next;
    end
  end

  // Busy
  assign drain_next = issue ? 4'(DRAIN_CYCLES) : ((drain != 4'd0) ? drain - 4'd1 : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 4'd0;
      busy  <= 1'b0;
    end else begin
      drain <= drain_next;
      busy  <= (pass_active && !stop) || start || (drain_next != 4'd0)
            || (credits_next != CREDIT_WIDTH'(EGRESS_DEPTH));
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_valid    <= 1'b0;
      sample_valid <= 1'b0;
      carry_valid  <= 1'b0;
    end else begin
      uop_valid    <= issue;
      sample_valid <= takes_block;
      carry_valid  <= issue && head.carry;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      uop_opcode  <= head.word[OPCODE_LSB +: 4];
      uop_fields  <= head.word[55:0];
      uop_addr    <= candidate_address;
      uop_last    <= head.closes_record && (head.consume ? block_last : slot_last[head.block_slot]);
      carry_deriv <= head.derivative;
      carry_ctx   <= head.word[CTX_LSB +: 2];
      carry_first <= head.consume ? block_first : slot_first[head.block_slot];
    end
    if (takes_block) begin
      sample_slot <= head.block_slot;
      sample_data <= block_data;
    end
  end

endmodule
