// -----------------------------------------------------------------------------
// tb_sequencer.sv
// Development bench for the sequencer issue rules
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_sequencer;
  import wme_pkg::*;

  localparam int DEPTH = 15;

  // Lane word bits 59:54 (CONSUME, LAST, BLK, CTX) are tied low
  localparam logic [63:0] LANE_BITS = 64'hF03F_FFFF_FFFF_FFFF;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         run = 1'b0;
  logic [7:0]   prog_start = 8'd0;
  logic [7:0]   prog_end = 8'd0;
  logic [7:0]   seglen = 8'd0;
  logic         busy;
  logic         oplist_request = 1'b0;
  logic         oplist_write = 1'b0;
  logic [7:0]   oplist_index = 8'd0;
  logic [63:0]  oplist_write_data = '0;
  logic         oplist_done;
  logic [63:0]  oplist_read_data;
  logic         block_valid;
  logic         block_take;
  logic [127:0] block_data;
  logic         block_first;
  logic         block_last;
  logic         credit_return = 1'b0;
  logic         sample_valid;
  logic [1:0]   sample_slot;
  logic [127:0] sample_data;
  logic         uop_valid;
  logic [3:0]   uop_opcode;
  logic [55:0]  uop_fields;
  logic [63:0]  uop_word;
  logic [7:0]   uop_addr;
  logic         uop_last;
  logic         uop_rd_en;
  logic [1:0]   uop_rd_bank;
  logic [7:0]   uop_rd_addr;
  logic         carry_valid;
  logic         carry_deriv;
  logic [1:0]   carry_ctx;
  logic         carry_first;

  wme_sequencer #(.EGRESS_DEPTH(DEPTH)) dut (.*);

  assign uop_word = {uop_opcode, 6'b000000, uop_fields[53:0]};

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Entry encoding
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] bank_field(int bank, bit relative, int offset);
    return {2'(bank), relative, 8'(offset), 8'd0, 13'd0};
  endfunction

  function automatic logic [63:0] entry(int opcode, bit consume, bit last, int slot, int ctx,
                                        int dkind, int didx, int akind, int aidx,
                                        int bkind, int bidx, logic [31:0] field);
    return {4'(opcode), consume, last, 2'(slot), 2'(ctx), 2'(dkind), 5'(didx),
            2'(akind), 5'(aidx), 3'(bkind), 5'(bidx), field};
  endfunction

  function automatic int latency_of(logic [63:0] word);
    case (word[63:60])
      OP_INTEG: return LAT_INTEG;
      OP_DERIV: return LAT_DERIV;
      default:  return LAT_ARITH;
    endcase
  endfunction

  function automatic bit executes(logic [63:0] word);
    return (word[63:60] >= 4'd1) && (word[63:60] <= 4'd8);
  endfunction

  function automatic bit uses_a(logic [63:0] word);
    return executes(word) && (word[63:60] != OP_DIVT);
  endfunction

  function automatic bit uses_b(logic [63:0] word);
    return executes(word) && (word[63:60] != OP_INTEG) && (word[63:60] != OP_DERIV);
  endfunction

  // ---------------------------------------------------------------------------
  // Block source: blocks carry their record and index in the data
  // ---------------------------------------------------------------------------
  typedef struct {
    int record;
    int index;
    bit first;
    bit last;
  } block_t;

  block_t blocks [$];
  block_t all_blocks [$];
  bit     source_hold = 1'b0;

  function automatic logic [127:0] block_word(block_t b);
    return {32'hB10C_0000, 32'(b.record), 32'(b.index), 32'(b.record * 1000 + b.index)};
  endfunction

  assign block_valid = (blocks.size() != 0) && !source_hold;
  assign block_data  = (blocks.size() != 0) ? block_word(blocks[0]) : '0;
  assign block_first = (blocks.size() != 0) && blocks[0].first;
  assign block_last  = (blocks.size() != 0) && blocks[0].last;

  task automatic add_record(int record, int length);
    for (int i = 0; i < length; i++) begin
      block_t b;
      b.record = record;
      b.index  = i;
      b.first  = (i == 0);
      b.last   = (i == length - 1);
      blocks.push_back(b);
      all_blocks.push_back(b);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Issue log and rule checks
  // ---------------------------------------------------------------------------
  typedef struct {
    longint     cycle;
    logic [63:0] word;
    logic [1:0] ctx;
    logic [7:0] address;
    bit         has_sample;
    logic [127:0] sample;
    logic [1:0] sample_slot;
    bit         last;
    bit         carry;
    bit         carry_first;
  } issued_t;

  issued_t issued [$];
  longint  cycle = 0;
  int      errors = 0;
  int      credits_model = DEPTH;
  int      credit_delay = 6;
  bit      credit_hold = 1'b0;
  longint  credit_due [$];
  bit      previous_rd_en;
  logic [1:0] previous_rd_bank;
  logic [7:0] previous_rd_addr;

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic bit dest_matches(logic [63:0] a, logic [63:0] b);
    if (a[53:52] != b[53:52]) return 1'b0;
    if (a[53:52] == DST_REG)  return a[51:47] == b[51:47];
    if (a[53:52] == DST_BANK) return a[31:30] == b[31:30];
    return 1'b1;
  endfunction

  task automatic check_rules(issued_t now);
    logic [63:0] w;
    int          l;
    w = now.word;
    l = latency_of(w);
    foreach (issued[i]) begin
      issued_t e;
      int      le;
      e  = issued[i];
      le = latency_of(e.word);
      if (!executes(e.word) || e.word[53:52] == DST_NONE) continue;
      // Register read after write
      if (e.word[53:52] == DST_REG) begin
        if (uses_a(w) && w[46:45] == 2'd0 && w[44:40] == e.word[51:47] && e.cycle + le > now.cycle)
          fail($sformatf("source A r%0d read before its write-back", w[44:40]));
        if (uses_b(w) && w[39:37] == 3'd0 && w[36:32] == e.word[51:47] && e.cycle + le > now.cycle)
          fail($sformatf("source B r%0d read before its write-back", w[36:32]));
      end
      // Bank read after write: the write must land before the SRAM read
      if (e.word[53:52] == DST_BANK &&
          ((uses_a(w) && w[46:45] == 2'd3) || (uses_b(w) && w[39:37] == 3'd3)) &&
          e.word[31:30] == w[31:30] && e.cycle + le + 2 >= now.cycle)
        fail("bank read before the pending write landed");
      if (executes(w) && w[53:52] != DST_NONE) begin
        if (e.cycle + le == now.cycle + l)
          fail("write-back cycle already reserved");
        if (dest_matches(e.word, w) && e.cycle + le >= now.cycle + l)
          fail("destination written out of order");
      end
    end
    if ((uses_a(w) && w[46:45] == 2'd3) || (uses_b(w) && w[39:37] == 3'd3)) begin
      if (!previous_rd_en || previous_rd_bank != w[31:30] || previous_rd_addr != now.address)
        fail("early bank read missing in the cycle before issue");
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sample the issue register and the early read just after each edge
  always @(posedge clk) begin
    #0.1;
    if (uop_valid) begin
      issued_t now;
      now.cycle       = cycle;
      now.word        = uop_word;
      now.ctx         = uop_fields[55:54];
      now.address     = uop_addr;
      now.has_sample  = sample_valid;
      now.sample      = sample_data;
      now.sample_slot = sample_slot;
      now.last        = uop_last;
      now.carry       = carry_valid;
      now.carry_first = carry_first;
      check_rules(now);
      if (executes(uop_word) && uop_word[53:52] == DST_EMIT) begin
        if (credits_model == 0) fail("emit without an egress credit");
        credits_model--;
        credit_due.push_back(cycle + credit_delay);
      end
      issued.push_back(now);
    end else if (sample_valid || carry_valid) begin
      fail("sample or carry without a micro-operation");
    end
    previous_rd_en   = uop_rd_en;
    previous_rd_bank = uop_rd_bank;
    previous_rd_addr = uop_rd_addr;
  end

  // Egress: one credit back per beat after a fixed delay
  always @(posedge clk) begin
    #0.2;
    credit_return <= 1'b0;
    if (!credit_hold && credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credit_return <= 1'b1;
      credits_model++;
    end
  end

  // Block source pops on take
  always @(posedge clk) begin
    if (block_take) begin
      if (!block_valid) fail("block taken while none is valid");
      void'(blocks.pop_front());
    end
  end

  // ---------------------------------------------------------------------------
  // Functional model of passes, slots and squashes
  // ---------------------------------------------------------------------------
  logic [63:0] oplist [256];

  typedef struct {
    int          entry;
    logic [63:0] word;
    int          record;
    int          index;
    bit          consumed;
    bit          first;
    bit          last;
  } expected_t;

  expected_t expected [$];

  task automatic build_expected(int start, int stop);
    int     next_block;
    bit     valid [4];
    block_t held  [4];
    next_block = 0;
    expected.delete();
    forever begin
      bit ended;
      bit consumed_any;
      ended        = 1'b0;
      consumed_any = 1'b0;
      for (int s = 0; s < 4; s++) valid[s] = 1'b0;
      for (int pc = start; ; pc = (pc + 1) % 256) begin
        logic [63:0] w;
        int          slot;
        w    = oplist[pc];
        slot = w[57:56];
        if (w[59]) begin
          if (ended) begin
            valid[slot] = 1'b0;
          end else begin
            if (next_block >= all_blocks.size()) begin
              if (consumed_any) $display("MODEL: stream ends inside a pass");
              return;
            end
            held[slot]   = all_blocks[next_block];
            valid[slot]  = 1'b1;
            ended        = all_blocks[next_block].last;
            consumed_any = 1'b1;
            next_block++;
          end
        end
        if (valid[slot]) begin
          expected_t x;
          x.entry    = pc;
          x.word     = w;
          x.record   = held[slot].record;
          x.index    = held[slot].index;
          x.consumed = w[59];
          x.first    = held[slot].first;
          x.last     = held[slot].last;
          expected.push_back(x);
        end
        if (pc == stop) break;
      end
    end
  endtask

  task automatic compare_stream();
    if (issued.size() != expected.size())
      fail($sformatf("issued %0d micro-operations, expected %0d", issued.size(), expected.size()));
    for (int i = 0; i < issued.size() && i < expected.size(); i++) begin
      issued_t   d;
      expected_t x;
      logic [7:0] address;
      d = issued[i];
      x = expected[i];
      address = x.word[28:21] + (x.word[29] ? 8'(x.index % ((seglen == 0) ? 256 : seglen)) : 8'd0);
      if (d.word !== (x.word & LANE_BITS))
        fail($sformatf("op %0d: word %h, expected entry %0d %h", i, d.word, x.entry, x.word & LANE_BITS));
      if (d.ctx !== x.word[55:54])
        fail($sformatf("op %0d: CTX %0d, expected %0d", i, d.ctx, x.word[55:54]));
      if (d.address != address)
        fail($sformatf("op %0d: address %0d, expected %0d", i, d.address, address));
      if (d.has_sample != x.consumed)
        fail($sformatf("op %0d: sample_valid %0d", i, d.has_sample));
      if (x.consumed && (d.sample[63:0] != {32'(x.index), 32'(x.record * 1000 + x.index)} ||
                         d.sample_slot != x.word[57:56]))
        fail($sformatf("op %0d: wrong sample", i));
      if (d.last != (x.word[58] && x.word[53:52] == DST_EMIT && executes(x.word) && x.last))
        fail($sformatf("op %0d: uop_last %0d", i, d.last));
      if (d.carry != (x.word[63:60] == OP_INTEG || x.word[63:60] == OP_DERIV))
        fail($sformatf("op %0d: carry_valid %0d", i, d.carry));
      if (d.carry && d.carry_first != x.first)
        fail($sformatf("op %0d: carry_first %0d", i, d.carry_first));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test control
  // ---------------------------------------------------------------------------
  task automatic write_entry(int index, logic [63:0] word);
    @(negedge clk);
    oplist_request    = 1'b1;
    oplist_write      = 1'b1;
    oplist_index      = 8'(index);
    oplist_write_data = word;
    oplist[index]    = word;
    @(negedge clk);
    oplist_request    = 1'b0;
    oplist_write      = 1'b0;
    if (!oplist_done) fail("oplist_done missing after a write");
  endtask

  task automatic check_entry(int index);
    @(negedge clk);
    oplist_request = 1'b1;
    oplist_index   = 8'(index);
    @(negedge clk);
    oplist_request = 1'b0;
    if (!oplist_done || oplist_read_data != oplist[index])
      fail($sformatf("oplist read of entry %0d gave %h", index, oplist_read_data));
  endtask

  task automatic reset_all();
    run = 1'b0;
    rst_n = 1'b0;
    blocks.delete();
    all_blocks.delete();
    issued.delete();
    credit_due.delete();
    credits_model = DEPTH;
    credit_hold   = 1'b0;
    source_hold   = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic run_program(int start, int stop, int max_cycles);
    int waited;
    prog_start = 8'(start);
    prog_end   = 8'(stop);
    build_expected(start, stop);
    @(negedge clk);
    run = 1'b1;
    waited = 0;
    while (blocks.size() != 0 && waited < max_cycles) begin
      @(negedge clk);
      waited++;
    end
    run = 1'b0;
    waited = 0;
    while (busy && waited < max_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (busy) fail("busy stuck after the input ran dry");
    compare_stream();
  endtask

  // Issue cycle gaps of the first pass-sized group of operations
  task automatic expect_gaps(string name, int first, int gaps []);
    for (int i = 0; i < gaps.size(); i++) begin
      longint gap;
      gap = issued[first + i + 1].cycle - issued[first + i].cycle;
      if (gap != gaps[i])
        fail($sformatf("%s: gap %0d after op %0d is %0d cycles, expected %0d", name, i, first + i, gap, gaps[i]));
    end
  endtask

  task automatic report(string name, int errors_before);
    $display("TEST %-14s %s (%0d operations)", name, (errors == errors_before) ? "PASS" : "FAIL", issued.size());
  endtask

  // Common operands
  localparam int REG  = DST_REG;
  localparam int BANK = DST_BANK;
  localparam int EMIT = DST_EMIT;

  initial begin
    int errors_at_start;

    // Read after write on source A, then on source B
    reset_all();
    errors_at_start = errors;
    write_entry(0, entry(OP_ADD, 1, 0, 0, 0, REG, 1, 1, 0, 2, 0, 0));
    write_entry(1, entry(OP_ADD, 0, 0, 0, 0, EMIT, 0, 0, 1, 2, 0, 0));
    write_entry(12, entry(OP_ADD, 0, 0, 0, 0, REG, 3, 1, 0, 2, 0, 0));
    write_entry(13, entry(OP_ADD, 0, 0, 0, 0, EMIT, 0, 1, 0, 0, 3, 0));
    write_entry(14, entry(OP_NOP, 0, 0, 0, 0, REG, 9, 0, 0, 0, 0, 0));
    check_entry(0);
    check_entry(1);
    add_record(1, 6);
    run_program(0, 1, 400);
    expect_gaps("raw", 0, '{3, 1, 3, 1, 3});
    issued.delete();
    all_blocks.delete();
    add_record(2, 3);
    write_entry(11, entry(OP_ADD, 1, 0, 0, 0, REG, 1, 1, 0, 2, 0, 0));
    write_entry(15, oplist[1]);
    run_program(11, 15, 400);
    expect_gaps("raw", 0, '{1, 3, 1, 1, 1, 1, 3, 1, 1, 1, 1, 3, 1, 1});
    report("raw", errors_at_start);

    // Write-back slot of a latency 3 operation taken by a derivative
    reset_all();
    errors_at_start = errors;
    write_entry(40, entry(OP_DERIV, 1, 0, 0, 0, REG, 1, 1, 0, 0, 0, 0));
    write_entry(41, entry(OP_ADD, 0, 0, 0, 0, REG, 2, 1, 0, 2, 0, 0));
    write_entry(42, entry(OP_ADD, 0, 0, 0, 0, REG, 3, 1, 0, 2, 0, 0));
    write_entry(43, entry(OP_ADD, 0, 0, 0, 0, REG, 4, 1, 0, 2, 0, 0));
    write_entry(44, entry(OP_ADD, 0, 0, 0, 0, REG, 5, 1, 0, 2, 0, 0));
    add_record(1, 3);
    run_program(40, 44, 400);
    expect_gaps("reserve3", 0, '{1, 1, 1, 2});
    report("reserve3", errors_at_start);

    // Relative bank reads across record ends, SEGLEN 2, offset wrapping at 256
    reset_all();
    errors_at_start = errors;
    seglen = 8'd2;
    write_entry(45, entry(OP_ADD, 1, 1, 0, 0, EMIT, 0, 3, 0, 2, 0, bank_field(2, 1, 255)));
    add_record(1, 3);
    add_record(2, 4);
    add_record(3, 1);
    add_record(4, 2);
    run_program(45, 45, 400);
    report("relative", errors_at_start);
    seglen = 8'd0;

    // Write after write: INTEG r1 then ADD r1
    reset_all();
    errors_at_start = errors;
    write_entry(2, entry(OP_INTEG, 1, 0, 0, 0, REG, 1, 1, 0, 0, 0, 0));
    write_entry(3, entry(OP_ADD, 0, 0, 0, 0, REG, 1, 1, 0, 2, 0, 0));
    add_record(1, 4);
    run_program(2, 3, 400);
    expect_gaps("waw", 0, '{6, 1, 6, 1, 6});
    report("waw", errors_at_start);

    // Write-back slot: INTEG r1 then DERIV r2 would both write back at T + 8
    reset_all();
    errors_at_start = errors;
    write_entry(4, entry(OP_INTEG, 1, 0, 0, 0, REG, 1, 1, 0, 0, 0, 0));
    write_entry(5, entry(OP_DERIV, 0, 0, 0, 1, REG, 2, 1, 0, 0, 0, 0));
    add_record(1, 4);
    run_program(4, 5, 400);
    expect_gaps("reserve", 0, '{2, 1, 2, 1, 2});
    report("reserve", errors_at_start);

    // Bank write then read of the same bank, and of another bank
    reset_all();
    errors_at_start = errors;
    seglen = 8'd3;
    write_entry(6, entry(OP_ADD, 1, 0, 0, 0, BANK, 0, 1, 0, 2, 0, bank_field(0, 1, 5)));
    write_entry(7, entry(OP_ADD, 0, 0, 0, 0, EMIT, 0, 3, 0, 1, 0, bank_field(0, 1, 5)));
    write_entry(8, entry(OP_ADD, 0, 0, 0, 0, EMIT, 1, 3, 0, 1, 0, bank_field(1, 1, 9)));
    add_record(1, 7);
    run_program(6, 8, 400);
    expect_gaps("bank", 0, '{6, 1, 1, 6, 1});
    report("bank", errors_at_start);
    seglen = 8'd0;

    // Consume waits for input: blocks held back for 20 cycles
    reset_all();
    errors_at_start = errors;
    write_entry(9, entry(OP_ADD, 1, 1, 0, 0, EMIT, 0, 1, 0, 2, 0, 0));
    add_record(1, 5);
    add_record(2, 3);
    source_hold = 1'b1;
    fork
      run_program(9, 9, 400);
      begin
        repeat (20) @(negedge clk);
        if (issued.size() != 0) fail("consume issued without a block");
        source_hold = 1'b0;
      end
    join
    expect_gaps("consume", 0, '{1, 1, 1, 1, 1, 1, 1});
    report("consume", errors_at_start);

    // Egress credits: returns withheld, then released
    reset_all();
    errors_at_start = errors;
    write_entry(10, entry(OP_ADD, 1, 1, 0, 0, EMIT, 2, 1, 0, 2, 0, 0));
    add_record(1, 40);
    credit_hold = 1'b1;
    fork
      run_program(10, 10, 400);
      begin
        repeat (60) @(negedge clk);
        if (issued.size() != DEPTH) fail($sformatf("%0d emits issued on %0d credits", issued.size(), DEPTH));
        credit_hold = 1'b0;
      end
    join
    report("credits", errors_at_start);

    // Divide unrolled over three blocks: no stall inside or between passes
    reset_all();
    errors_at_start = errors;
    write_entry(20, entry(OP_DIVT, 1, 0, 0, 0, REG, 0, 0, 0, 2, 0, 0));
    write_entry(21, entry(OP_DIVT, 1, 0, 1, 0, REG, 1, 0, 0, 2, 1, 0));
    write_entry(22, entry(OP_DIVT, 1, 0, 2, 0, REG, 2, 0, 0, 2, 2, 0));
    write_entry(23, entry(OP_DIVY, 0, 0, 0, 0, REG, 3, 0, 0, 2, 0, 0));
    write_entry(24, entry(OP_DIVY, 0, 0, 1, 0, REG, 4, 0, 1, 2, 1, 0));
    write_entry(25, entry(OP_DIVY, 0, 0, 2, 0, REG, 5, 0, 2, 2, 2, 0));
    write_entry(26, entry(OP_DIVQ, 0, 1, 0, 0, EMIT, 0, 1, 0, 0, 3, 0));
    write_entry(27, entry(OP_DIVQ, 0, 1, 1, 0, EMIT, 0, 1, 1, 0, 4, 0));
    write_entry(28, entry(OP_DIVQ, 0, 1, 2, 0, EMIT, 0, 1, 2, 0, 5, 0));
    add_record(1, 12);
    add_record(2, 9);
    run_program(20, 28, 400);
    begin
      int stalls;
      stalls = 0;
      for (int i = 1; i < issued.size(); i++) begin
        if (issued[i].cycle != issued[i - 1].cycle + 1) stalls++;
      end
      if (stalls != 0) fail($sformatf("divide program stalled %0d times", stalls));
    end
    report("divide", errors_at_start);

    // Divide on records of 4, 1, 2, 7 and 9 blocks: squash at the record end
    reset_all();
    errors_at_start = errors;
    add_record(1, 4);
    add_record(2, 1);
    add_record(3, 2);
    add_record(4, 7);
    add_record(5, 9);
    run_program(20, 28, 800);
    // Record of 4 blocks: t0..q2 for blocks 0 to 2, then t0, y0 and q0 for block 3
    begin
      int order [12] = '{20, 21, 22, 23, 24, 25, 26, 27, 28, 20, 23, 26};
      for (int i = 0; i < 12; i++) begin
        if (issued.size() > i && issued[i].word !== (oplist[order[i]] & LANE_BITS))
          fail($sformatf("squash order: op %0d is not entry %0d", i, order[i]));
      end
    end
    report("squash", errors_at_start);

    // Emits of different latency leave in issue order
    reset_all();
    errors_at_start = errors;
    write_entry(30, entry(OP_INTEG, 1, 0, 0, 1, EMIT, 0, 1, 0, 0, 0, 0));
    write_entry(31, entry(OP_ADD, 0, 0, 0, 0, EMIT, 1, 1, 0, 2, 0, 0));
    add_record(1, 3);
    run_program(30, 31, 400);
    expect_gaps("emit_order", 0, '{6, 1, 6});
    report("emit_order", errors_at_start);

    $display("SUMMARY errors=%0d", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR: time-out");
    $finish;
  end

endmodule
