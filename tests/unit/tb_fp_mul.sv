// -----------------------------------------------------------------------------
// tb_fp_mul.sv
// Vector bench for the multiplier and divide steps
// -----------------------------------------------------------------------------
module tb_fp_mul;

  localparam int CAPACITY = 1 << 20;

  logic        clk;
  logic        enable;
  logic [1:0]  mode;
  logic [39:0] a;
  logic [39:0] b;
  logic [39:0] product;

  logic [123:0] vectors [CAPACITY];
  string        path;
  int           count;
  int           errors;
  int           checks;
  int           holds;
  int           checked [4];
  int           failed [4];

  // Expected contents of the two internal registers
  logic        model_enable_delayed;
  logic        model_second_loaded;
  logic        model_first_valid;
  logic        model_second_valid;
  logic [39:0] model_first;
  logic [39:0] model_second;
  int          model_first_index;
  int          model_second_index;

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

  // One clock: check the output, drive a vector or an idle cycle, advance the model
  task automatic cycle(input logic apply, input int index);
    logic [1:0] checked_mode;

    if (model_second_valid) begin
      checks++;
      checked_mode = vectors[model_second_index][121:120];
      if (!model_second_loaded) begin
        holds++;
      end else begin
        checked[checked_mode]++;
      end
      if (product !== model_second) begin
        errors++;
        failed[checked_mode]++;
        if (errors <= 20) begin
          $display("MISMATCH %0d: mode %0d a %010x b %010x gave %010x, expected %010x", model_second_index, checked_mode,
                   vectors[model_second_index][119:80], vectors[model_second_index][79:40], product, model_second);
        end
      end
    end

    if (apply) begin
      mode = vectors[index][121:120];
      a    = vectors[index][119:80];
      b    = vectors[index][79:40];
    end else begin
      mode = 2'($urandom);
      a    = 40'({$urandom, $urandom});
      b    = 40'({$urandom, $urandom});
    end
    enable = apply;
    @(negedge clk);

    model_second_loaded = model_enable_delayed;
    if (model_enable_delayed) begin
      model_second       = model_first;
      model_second_index = model_first_index;
      model_second_valid = model_first_valid;
    end
    if (apply) begin
      model_first       = vectors[index][39:0];
      model_first_index = index;
      model_first_valid = 1'b1;
    end
    model_enable_delayed = apply;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "usage: +vectors=FILE +count=N");
    end
    if (count < 1 || count > CAPACITY) begin
      $fatal(1, "vector count %0d out of range", count);
    end
    $readmemh(path, vectors, 0, count - 1);
    errors = 0;
    checks = 0;
    holds  = 0;
    for (int index = 0; index < 4; index++) begin
      checked[index] = 0;
      failed[index]  = 0;
    end
    enable               = 1'b0;
    model_enable_delayed = 1'b0;
    model_second_loaded  = 1'b0;
    model_first_valid    = 1'b0;
    model_second_valid   = 1'b0;
    @(negedge clk);

    // Back-to-back vectors with runs of one to three idle cycles between some
    for (int index = 0; index < count; index++) begin
      if ($isunknown(vectors[index])) begin
        $fatal(1, "vector %0d not read", index);
      end
      if ($urandom_range(4) == 0) begin
        repeat ($urandom_range(3, 1)) begin
          cycle(1'b0, 0);
        end
      end
      cycle(1'b1, index);
    end
    repeat (3) begin
      cycle(1'b0, 0);
    end

    $display("RESULT tb_fp_mul MUL %0d/%0d DIVT %0d/%0d DIVY %0d/%0d DIVQ %0d/%0d failed/checked",
             failed[0], checked[0], failed[1], checked[1], failed[2], checked[2], failed[3], checked[3]);
    $display("RESULT tb_fp_mul vectors %0d checks %0d holds %0d errors %0d %s", count, checks, holds, errors,
             (errors == 0 && checks == count + holds) ? "PASS" : "FAIL");
    if (errors != 0 || checks != count + holds) begin
      $fatal(1, "multiplier bench failed");
    end
    $finish;
  end

endmodule
