// -----------------------------------------------------------------------------
// tb_fp_divide.sv
// Divide chains through the multiplier, three blocks unrolled
// -----------------------------------------------------------------------------
module tb_fp_divide;

  localparam int CAPACITY = 1 << 20;
  localparam int LATENCY  = 3;

  localparam logic [1:0] MODE_DIVT = 2'd1;
  localparam logic [1:0] MODE_DIVY = 2'd2;
  localparam logic [1:0] MODE_DIVQ = 2'd3;

  logic        clk;
  logic        enable;
  logic [1:0]  mode;
  logic [39:0] a;
  logic [39:0] b;
  logic [39:0] product;

  logic [175:0] vectors [CAPACITY];
  logic [39:0]  pending_expected [LATENCY];
  int           pending_index [LATENCY];
  logic [1:0]   pending_mode [LATENCY];
  logic [39:0]  t_value [3];
  logic [39:0]  y_value [3];
  logic [39:0]  expected;
  string        path;
  string        result_path;
  int           count;
  int           errors;
  int           handle;
  int           steps;
  int           vector;
  int           slot;

  initial clk = 1'b0;

  always #5 clk = ~clk;

  wme_fp_mul dut (
    .clk     (clk),
    .enable  (enable),
    .mode    (mode),
    .a       (a),
    .b       (b),
    .product (product)
  );

  // Position n of a group of three divides: t0 t1 t2 y0 y1 y2 q0 q1 q2.
  // A step issued three slots after its source reads the source's result
  // in the cycle before, as the lane forwards it into the operand register.
  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count) || !$value$plusargs("results=%s", result_path)) begin
      $fatal(1, "usage: +vectors=FILE +count=N +results=FILE");
    end
    if (count < 3 || count > CAPACITY || count % 3 != 0) begin
      $fatal(1, "vector count %0d not a positive multiple of three", count);
    end
    $readmemh(path, vectors, 0, count - 1);
    handle = $fopen(result_path, "w");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", result_path);
    end
    errors = 0;
    steps  = 0;
    enable = 1'b0;
    for (int index = 0; index < LATENCY; index++) begin
      pending_index[index] = -1;
    end
    @(negedge clk);

    for (int position = 0; position < 3 * count + LATENCY; position++) begin

      // Result of the step issued two cycles ago
      slot = position % LATENCY;
      if (position >= 2 && pending_index[(position - 2) % LATENCY] >= 0) begin
        vector = pending_index[(position - 2) % LATENCY];
        steps++;
        if (product !== pending_expected[(position - 2) % LATENCY]) begin
          errors++;
          if (errors <= 20) begin
            $display("MISMATCH %0d: mode %0d gave %010x, expected %010x", vector, pending_mode[(position - 2) % LATENCY],
                     product, pending_expected[(position - 2) % LATENCY]);
          end
        end
        case (pending_mode[(position - 2) % LATENCY])
          MODE_DIVT: t_value[vector % 3] = product;
          MODE_DIVY: y_value[vector % 3] = product;
          default:   $fwrite(handle, "%08x %08x %08x\n", vectors[vector][175:144], vectors[vector][143:112], product[31:0]);
        endcase
      end

      // Next step
      if (position < 3 * count) begin
        vector = (position / 9) * 3 + position % 3;
        if ($isunknown(vectors[vector])) begin
          $fatal(1, "vector %0d not read", vector);
        end
        case ((position % 9) / 3)
          0: begin
            mode     = MODE_DIVT;
            a        = 40'({$urandom, $urandom});
            b        = {8'b0, vectors[vector][143:112]};
            expected = vectors[vector][111:72];
          end
          1: begin
            mode     = MODE_DIVY;
            a        = t_value[vector % 3];
            b        = {8'b0, vectors[vector][143:112]};
            expected = vectors[vector][71:32];
          end
          default: begin
            mode     = MODE_DIVQ;
            a        = {8'b0, vectors[vector][175:144]};
            b        = y_value[vector % 3];
            expected = {8'b0, vectors[vector][31:0]};
          end
        endcase
        enable                = 1'b1;
        pending_index[slot]    = vector;
        pending_mode[slot]     = mode;
        pending_expected[slot] = expected;
      end else begin
        enable             = 1'b0;
        pending_index[slot] = -1;
      end
      @(negedge clk);
    end
    $fclose(handle);

    $display("RESULT tb_fp_divide divides %0d steps %0d errors %0d %s", count, steps, errors,
             (errors == 0 && steps == 3 * count) ? "PASS" : "FAIL");
    if (errors != 0 || steps != 3 * count) begin
      $fatal(1, "divide bench failed");
    end
    $finish;
  end

endmodule
