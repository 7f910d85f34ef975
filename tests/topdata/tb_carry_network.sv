// -----------------------------------------------------------------------------
// tb_carry_network.sv
// Carry network testbench with a context reference
// -----------------------------------------------------------------------------
module tb_carry_network;

  logic         clk;
  logic         rst_n;
  logic         issue_valid;
  logic         issue_deriv;
  logic [1:0]   issue_ctx;
  logic         issue_first;
  logic [255:0] carry_out;
  logic [7:0]   carry_out_code;
  logic [267:0] carry_in;
  logic [7:0]   carry_in_code;
  logic         saturated;

  wme_carry_network dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  localparam logic signed [66:0] SUM_MAX = 67'sh0_7FFF_FFFF_FFFF_FFFF;
  localparam logic signed [66:0] SUM_MIN = -67'sh0_8000_0000_0000_0000;

  // ---------------------------------------------------------------------------
  // Reference contexts
  // ---------------------------------------------------------------------------
  logic signed [63:0] context_sum      [4];
  logic [1:0]         context_code     [4];
  logic [31:0]        context_previous [4];

  typedef struct {
    logic               valid;
    logic [255:0]       operands;
    logic [7:0]         codes;
    logic [267:0]       carry_in;
    logic [7:0]         carry_in_code;
    logic               saturated;
    logic               deriv;
    logic [1:0]         ctx;
  } operation_t;

  operation_t slot [16];

  function automatic operation_t reference(logic deriv, logic [1:0] ctx, logic first,
                                           logic [255:0] operands, logic [7:0] codes);
    operation_t         op;
    logic signed [66:0] running;
    logic signed [63:0] operand;
    logic [1:0]         code;
    op.valid    = 1'b1;
    op.operands = operands;
    op.codes    = codes;
    op.deriv    = deriv;
    op.ctx      = ctx;
    op.saturated = 1'b0;
    if (first && !deriv) begin
      context_sum[ctx]  = '0;
      context_code[ctx] = '0;
    end
    if (deriv) begin
      op.carry_in_code = '0;
      op.carry_in      = '0;
      op.carry_in[31:0] = first ? operands[31:0] : context_previous[ctx];
      for (int i = 1; i < 4; i++) begin
        op.carry_in[67*i +: 32] = operands[64*(i-1) +: 32];
      end
      context_previous[ctx] = operands[223:192];
    end else begin
      running = 67'(context_sum[ctx]);
      code    = context_code[ctx];
      for (int i = 0; i < 4; i++) begin
        op.carry_in[67*i +: 67]    = running;
        op.carry_in_code[2*i +: 2] = code;
        operand = operands[64*i +: 64];
        running = running + 67'(operand);
        code    = code | codes[2*i +: 2];
      end
      if (running > SUM_MAX) begin
        context_sum[ctx] = SUM_MAX[63:0];
        op.saturated     = 1'b1;
      end else if (running < SUM_MIN) begin
        context_sum[ctx] = SUM_MIN[63:0];
        op.saturated     = 1'b1;
      end else begin
        context_sum[ctx] = running[63:0];
      end
      context_code[ctx] = code;
    end
    return op;
  endfunction

  // ---------------------------------------------------------------------------
  // Timing against the lane boundary
  // ---------------------------------------------------------------------------
  // An operation issued at edge T has its operands on carry_out from T + 2 and
  // its carry_in registered at T + 4.
  longint edge_count;
  int     errors;
  int     checked;
  int     saturations;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk) begin
    operation_t op;
    if (rst_n) begin
      op = slot[4'(edge_count - 2)];
      carry_out      <= op.valid ? op.operands : 256'($urandom());
      carry_out_code <= op.valid ? op.codes : 8'($urandom());

      op = slot[4'(edge_count - 4)];
      if (op.valid) begin
        check(op);
      end else if (saturated) begin
        $display("ERROR: saturated pulse at edge %0d with no operation", edge_count);
        errors++;
      end
      slot[4'(edge_count - 4)].valid = 1'b0;
    end
  end

  task automatic check(operation_t op);
    logic [267:0] mask;
    mask = '1;
    if (carry_in !== op.carry_in || carry_in_code !== op.carry_in_code || saturated !== op.saturated) begin
      if (errors < 10) begin
        $display("ERROR: %s ctx %0d at edge %0d", op.deriv ? "deriv" : "integ", op.ctx, edge_count);
        for (int i = 0; i < 4; i++) begin
          $display("  lane %0d carry_in %h code %0d, expected %h %0d", i,
                   carry_in[67*i +: 67], carry_in_code[2*i +: 2],
                   op.carry_in[67*i +: 67], op.carry_in_code[2*i +: 2]);
        end
        $display("  saturated %b, expected %b", saturated, op.saturated);
      end
      errors++;
    end
    if (op.saturated) saturations++;
    checked++;
  endtask

  task automatic issue(logic deriv, logic [1:0] ctx, logic first,
                       logic [255:0] operands, logic [7:0] codes);
    slot[4'(edge_count + 1)] = reference(deriv, ctx, first, operands, codes);
    issue_valid <= 1'b1;
    issue_deriv <= deriv;
    issue_ctx   <= ctx;
    issue_first <= first;
    @(negedge clk);
    issue_valid <= 1'b0;
    issue_deriv <= 1'($urandom());
    issue_ctx   <= 2'($urandom());
    issue_first <= 1'($urandom());
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Operand generators
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] random_operand();
    logic [63:0] value;
    case ($urandom_range(9))
      0: value = 64'h7FFF_FFFF_FFFF_FFFF;
      1: value = 64'h8000_0000_0000_0000;
      2: value = 64'($signed($urandom_range(200)) - 100);
      3: value = {1'b0, 63'({$urandom(), $urandom()})};
      4: value = {1'b1, 63'({$urandom(), $urandom()})};
      default: value = {$urandom(), $urandom()} >> $urandom_range(63);
    endcase
    if ($urandom_range(1)) value = -value;
    return value;
  endfunction

  // A non-finite operand arrives as F = 0 with its code
  task automatic random_integ_block(output logic [255:0] operands, output logic [7:0] codes,
                                   input int nonfinite_percent);
    for (int i = 0; i < 4; i++) begin
      if ($urandom_range(99) < nonfinite_percent) begin
        codes[2*i +: 2]     = 2'($urandom_range(3, 1));
        operands[64*i +: 64] = '0;
      end else begin
        codes[2*i +: 2]     = 2'd0;
        operands[64*i +: 64] = random_operand();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases
  // ---------------------------------------------------------------------------
  function automatic logic [255:0] lanes(longint f0, longint f1, longint f2, longint f3);
    return {64'(f3), 64'(f2), 64'(f1), 64'(f0)};
  endfunction

  task automatic directed();
    // Lane 0 exceeds the range, C(k+1) does not
    issue(1'b0, 2'd0, 1'b1, lanes(64'h4000_0000_0000_0000, 64'h3FFF_FFFF_FFFF_FFF5, 0, 0), 8'h00);
    issue(1'b0, 2'd0, 1'b0, lanes(20, -20, 0, 0), 8'h00);
    issue(1'b0, 2'd0, 1'b0, lanes(0, 0, 0, 0), 8'h00);
    // Positive and negative saturation of C(k+1), then recovery
    issue(1'b0, 2'd0, 1'b0, lanes(20, 0, 0, 0), 8'h00);
    issue(1'b0, 2'd0, 1'b0, lanes(-1, 0, 0, 0), 8'h00);
    issue(1'b0, 2'd1, 1'b1, lanes(64'h8000_0000_0000_0000, 64'h8000_0000_0000_0000,
                                  64'h8000_0000_0000_0000, 64'h8000_0000_0000_0000), 8'h00);
    issue(1'b0, 2'd1, 1'b0, lanes(64'h8000_0000_0000_0000, 64'h8000_0000_0000_0000,
                                  64'h8000_0000_0000_0000, 64'h8000_0000_0000_0000), 8'h00);
    issue(1'b0, 2'd1, 1'b0, lanes(5, 0, 0, 0), 8'h00);
    idle(3);
    // Largest sums in the guard bits
    issue(1'b0, 2'd2, 1'b1, lanes(64'h7FFF_FFFF_FFFF_FFFF, 0, 0, 0), 8'h00);
    issue(1'b0, 2'd2, 1'b0, lanes(64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF,
                                  64'h7FFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF), 8'h00);
    // Non-finite codes: +inf then -inf gives NaN for the rest of the record
    issue(1'b0, 2'd3, 1'b1, lanes(1, 0, 2, 3), 8'b00_00_01_00);
    issue(1'b0, 2'd3, 1'b0, lanes(1, 2, 3, 4), 8'b00_00_00_00);
    issue(1'b0, 2'd3, 1'b0, lanes(1, 0, 3, 4), 8'b00_00_10_00);
    issue(1'b0, 2'd3, 1'b0, lanes(1, 2, 3, 4), 8'b00_00_00_00);
    issue(1'b0, 2'd3, 1'b1, lanes(1, 2, 3, 4), 8'b00_00_00_00);
    issue(1'b0, 2'd3, 1'b0, lanes(0, 2, 3, 4), 8'b00_00_00_11);
    idle(2);
    // Derivative chain across blocks, with a record restart in between
    issue(1'b1, 2'd1, 1'b1, lanes(32'h3F80_0000, 32'h4000_0000, 32'h4040_0000, 32'h4080_0000), 8'h00);
    issue(1'b1, 2'd1, 1'b0, lanes(32'h40A0_0000, 32'h40C0_0000, 32'h40E0_0000, 32'h4100_0000), 8'h00);
    issue(1'b1, 2'd2, 1'b1, lanes(32'hC000_0000, 32'h0, 32'h0, 32'h7F80_0000), 8'h00);
    issue(1'b1, 2'd1, 1'b0, lanes(32'h4110_0000, 32'h4120_0000, 32'h4130_0000, 32'h4140_0000), 8'h00);
    issue(1'b1, 2'd1, 1'b1, lanes(32'h4150_0000, 32'h4160_0000, 32'h4170_0000, 32'h4180_0000), 8'h00);
    issue(1'b1, 2'd2, 1'b0, lanes(32'h1, 32'h2, 32'h3, 32'h4), 8'h00);
    idle(2);
    // An integrate and a derivative share one context without disturbing each other
    issue(1'b0, 2'd0, 1'b1, lanes(100, 200, 300, 400), 8'h04);
    issue(1'b1, 2'd0, 1'b1, lanes(1, 2, 3, 4), 8'h00);
    issue(1'b0, 2'd0, 1'b0, lanes(7, 8, 9, 10), 8'h00);
    issue(1'b1, 2'd0, 1'b0, lanes(5, 6, 7, 8), 8'h00);
    idle(1);
    issue(1'b0, 2'd0, 1'b0, lanes(-7, -8, -9, -10), 8'h00);
    idle(2);
    issue(1'b1, 2'd0, 1'b0, lanes(9, 10, 11, 12), 8'h00);
    idle(6);
  endtask

  // ---------------------------------------------------------------------------
  // Random programs
  // ---------------------------------------------------------------------------
  logic context_deriv [4];
  logic mixed_kinds;

  task automatic random_run(int operations, int valid_percent, int same_context_percent,
                            int first_percent, int nonfinite_percent);
    logic [255:0] operands;
    logic [7:0]   codes;
    logic [1:0]   ctx;
    logic         first;
    int           sent;
    ctx  = 2'd0;
    sent = 0;
    while (sent < operations) begin
      if ($urandom_range(99) >= valid_percent) begin
        idle(1);
        continue;
      end
      if ($urandom_range(99) >= same_context_percent) ctx = 2'($urandom());
      first = ($urandom_range(99) < first_percent);
      if (first || mixed_kinds) context_deriv[ctx] = 1'($urandom());
      if (context_deriv[ctx]) begin
        for (int i = 0; i < 8; i++) operands[32*i +: 32] = $urandom();
        codes = 8'($urandom());
      end else begin
        random_integ_block(operands, codes, nonfinite_percent);
      end
      issue(context_deriv[ctx], ctx, first, operands, codes);
      sent++;
    end
    idle(6);
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors         = 0;
    checked        = 0;
    saturations    = 0;
    edge_count     = 0;
    rst_n          = 1'b0;
    issue_valid    = 1'b0;
    issue_deriv    = 1'b0;
    issue_ctx      = '0;
    issue_first    = 1'b0;
    carry_out      = '0;
    carry_out_code = '0;
    for (int i = 0; i < 16; i++) slot[i].valid = 1'b0;
    for (int i = 0; i < 4; i++) context_deriv[i] = 1'b0;
    mixed_kinds = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    directed();
    $display("directed: %0d operations, %0d saturations, %0d errors", checked, saturations, errors);

    // Every context starts its first record
    for (int i = 0; i < 4; i++) begin
      issue(1'b0, 2'(i), 1'b1, '0, '0);
    end
    random_run(20000, 100, 100, 2, 1);
    random_run(20000, 100, 30, 5, 2);
    random_run(20000, 60, 50, 10, 5);
    random_run(20000, 100, 0, 3, 0);

    // Integrates and derivatives mixed on every context
    for (int i = 0; i < 4; i++) begin
      issue(1'b1, 2'(i), 1'b1, '0, '0);
    end
    mixed_kinds = 1'b1;
    random_run(20000, 100, 60, 3, 2);
    $display("total: %0d operations, %0d saturations, %0d errors", checked, saturations, errors);
    if (errors == 0) begin
      $display("PASS tb_carry_network");
    end else begin
      $display("FAIL tb_carry_network: %0d errors", errors);
    end
    $finish;
  end

endmodule
