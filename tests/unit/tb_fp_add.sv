// -----------------------------------------------------------------------------
// tb_fp_add.sv
// Vector bench for the FP32 adder
// -----------------------------------------------------------------------------
module tb_fp_add;

  localparam int CAPACITY = 1 << 20;

  logic        clk;
  logic        enable;
  logic [31:0] a;
  logic [31:0] b;
  logic        subtract;
  logic [31:0] sum;

  logic [99:0] vectors [CAPACITY];
  string       path;
  int          count;
  int          errors;
  int          checks;
  int          holds;

  // Expected contents of the two internal registers
  logic        model_enable_delayed;
  logic        model_second_loaded;
  logic        model_first_valid;
  logic        model_second_valid;
  logic [31:0] model_first;
  logic [31:0] model_second;
  int          model_first_index;
  int          model_second_index;

  initial clk = 1'b0;

  always #5 clk = ~clk;

  wme_fp_add dut (
    .clk      (clk),
    .enable   (enable),
    .a        (a),
    .b        (b),
    .subtract (subtract),
    .sum      (sum)
  );

  // One clock: check the output, drive a vector or an idle cycle, advance the model
  task automatic cycle(input logic apply, input int index);
    if (model_second_valid) begin
      checks++;
      if (!model_second_loaded) begin
        holds++;
      end
      if (sum !== model_second) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH %0d: %08x %s %08x gave %08x, expected %08x", model_second_index,
                   vectors[model_second_index][95:64], vectors[model_second_index][96] ? "-" : "+",
                   vectors[model_second_index][63:32], sum, model_second);
        end
      end
    end

    if (apply) begin
      subtract = vectors[index][96];
      a        = vectors[index][95:64];
      b        = vectors[index][63:32];
    end else begin
      a        = $urandom;
      b        = $urandom;
      subtract = 1'($urandom);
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
      model_first       = vectors[index][31:0];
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
    errors               = 0;
    checks               = 0;
    holds                = 0;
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

    $display("RESULT tb_fp_add vectors %0d checks %0d holds %0d errors %0d %s", count, checks, holds, errors,
             (errors == 0 && checks == count + holds) ? "PASS" : "FAIL");
    if (errors != 0 || checks != count + holds) begin
      $fatal(1, "adder bench failed");
    end
    $finish;
  end

endmodule
