// -----------------------------------------------------------------------------
// wme_sequencer_fetch.sv
// Operation list SRAM, fetch and decoded entry buffer
// -----------------------------------------------------------------------------
module wme_sequencer_fetch
  import wme_pkg::*;
  import wme_sequencer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,
  input  logic [7:0]  prog_start,
  input  logic [7:0]  prog_end,
  input  logic        advance,
  output logic        head_valid,
  output entry_t      head,
  output logic        next_valid,
  output entry_t      next,
  input  logic        oplist_request,
  input  logic        oplist_write,
  input  logic [7:0]  oplist_index,
  input  logic [63:0] oplist_write_data,
  output logic        oplist_done,
  output logic [63:0] oplist_read_data
);

  localparam int DEPTH = 4;

  logic        fetch_active;
  logic [7:0]  fetch_address;
  logic        read_now;
  logic        read_pending;
  logic        read_pass_end;
  logic [2:0]  count;
  logic [2:0]  count_after_advance;
  logic [2:0]  count_next;
  logic [63:0] ram_read_data;
  entry_t      arriving;
  entry_t      buffer [DEPTH];

  // Buffer space is counted before this cycle's advance, so the read decision
  // stays off the issue path. Four entries keep two ahead at one issue a cycle.
  assign read_now = fetch_active && (({1'b0, count} + {3'b000, read_pending}) < 4'(DEPTH));

  // Operation list SRAM
  wme_sram_256x64 u_oplist_ram (
    .clk        (clk),
    .enable     (read_now || oplist_request),
    .write      (oplist_request && oplist_write),
    .address    (oplist_request ? oplist_index : fetch_address),
    .write_data (oplist_write_data),
    .read_data  (ram_read_data)
  );

  assign oplist_read_data = ram_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oplist_done <= 1'b0;
    end else begin
      oplist_done <= oplist_request;
    end
  end

  // Fetch address
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      fetch_active <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (start) begin
        fetch_active <= 1'b1;
      end
      read_pending <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_address <= prog_start;
    end else if (read_now) begin
      fetch_address <= (fetch_address == prog_end) ? prog_start : fetch_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_pass_end <= (fetch_address == prog_end);
    end
  end

  // Decode
  logic [3:0] opcode;
  logic [1:0] dest_kind;
  logic [2:0] source_b_kind;
  logic [1:0] source_a_kind;
  logic       executes;
  logic       uses_a;
  logic       uses_b;

  assign opcode        = ram_read_data[OPCODE_LSB +: 4];
  assign dest_kind     = ram_read_data[DKIND_LSB +: 2];
  assign source_a_kind = ram_read_data[AKIND_LSB +: 2];
  assign source_b_kind = ram_read_data[BKIND_LSB +: 3];

  always_comb begin
    executes = 1'b0;
    uses_a   = 1'b0;
    uses_b   = 1'b0;
    unique case (opcode)
      OP_ADD, OP_SUB, OP_MUL, OP_DIVY, OP_DIVQ: begin
        executes = 1'b1;
        uses_a   = 1'b1;
        uses_b   = 1'b1;
      end
      OP_DIVT: begin
        executes = 1'b1;
        uses_b   = 1'b1;
      end
      OP_INTEG, OP_DERIV: begin
        executes = 1'b1;
        uses_a   = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    arriving               = '0;
    arriving.word          = ram_read_data;
    arriving.pass_end      = read_pass_end;
    arriving.consume       = ram_read_data[CONSUME_BIT];
    arriving.block_slot    = ram_read_data[BLK_LSB +: 2];
    arriving.relative      = ram_read_data[REL_BIT];
    arriving.offset        = ram_read_data[OFFSET_LSB +: 8];
    arriving.has_dest      = executes && (dest_kind != DST_NONE);
    arriving.latency_8     = (opcode == OP_INTEG);
    arriving.latency_7     = (opcode == OP_DERIV);
    arriving.latency_3     = executes && (opcode != OP_INTEG) && (opcode != OP_DERIV);
    arriving.reads_reg_a   = uses_a && (source_a_kind == SRC_REG[1:0]);
    arriving.reads_reg_b   = uses_b && (source_b_kind == SRC_REG);
    arriving.reads_bank    = (uses_a && (source_a_kind == SRC_BANK[1:0])) || (uses_b && (source_b_kind == SRC_BANK));
    arriving.bank          = ram_read_data[BANK_LSB +: 2];
    arriving.emits         = executes && (dest_kind == DST_EMIT);
    arriving.closes_record = executes && (dest_kind == DST_EMIT) && ram_read_data[LAST_BIT];
    arriving.carry         = (opcode == OP_INTEG) || (opcode == OP_DERIV);
    arriving.derivative    = (opcode == OP_DERIV);

    unique case (dest_kind)
      DST_REG:  arriving.dest_key = {DST_REG, ram_read_data[DIDX_LSB +: 5]};
      DST_BANK: arriving.dest_key = {DST_BANK, 3'b000, ram_read_data[BANK_LSB +: 2]};
      default:  arriving.dest_key = {dest_kind, 5'b00000};
    endcase
  end

  // Entry buffer
  assign count_after_advance = count - {2'b00, advance};
  assign count_next          = count_after_advance + {2'b00, read_pending};

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (read_pending && (count_after_advance == 3'(i))) begin
        buffer[i] <= arriving;
      end else if (advance) begin
        buffer[i] <= buffer[i + 1];
      end
    end
    if (read_pending && (count_after_advance == 3'(DEPTH - 1))) begin
      buffer[DEPTH - 1] <= arriving;
    end
  end

  assign head_valid = (count != 3'd0);
  assign head       = buffer[0];
  assign next_valid = (count > 3'd1);
  assign next       = buffer[1];

endmodule
