// -----------------------------------------------------------------------------
// lane_tb.sv
// Lane testbench with a carry network stand-in
// -----------------------------------------------------------------------------
module lane_tb;

  localparam int MAX_ROWS = 200000;

  // ---------------------------------------------------------------------------
  // Expected data
  // ---------------------------------------------------------------------------
  logic [255:0] stimulus   [MAX_ROWS];
  logic [71:0]  results    [MAX_ROWS];
  logic [99:0]  carries    [MAX_ROWS];
  logic [31:0]  saturation [MAX_ROWS];
  logic [31:0]  counts     [4];
  string        directory;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n;
  logic        sample_valid;
  logic [1:0]  sample_slot;
  logic [15:0] sample_a;
  logic [15:0] sample_b;
  logic        uop_valid;
  logic [63:0] uop_word;
  logic [7:0]  uop_addr;
  logic        uop_last;
  logic        uop_rd_en;
  logic [1:0]  uop_rd_bank;
  logic [7:0]  uop_rd_addr;
  logic        result_valid;
  logic [31:0] result_data;
  logic [1:0]  result_tag;
  logic        result_last;
  logic [63:0] carry_out;
  logic [1:0]  carry_out_code;
  logic [66:0] carry_in;
  logic [1:0]  carry_in_code;
  logic        status_sat;
  logic [3:0]  scan_out;

  always #5 clk = ~clk;

  wme_lane u_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .sample_valid   (sample_valid),
    .sample_slot    (sample_slot),
    .sample_a       (sample_a),
    .sample_b       (sample_b),
    .uop_valid      (uop_valid),
    .uop_word       (uop_word),
    .uop_addr       (uop_addr),
    .uop_last       (uop_last),
    .uop_rd_en      (uop_rd_en),
    .uop_rd_bank    (uop_rd_bank),
    .uop_rd_addr    (uop_rd_addr),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_tag     (result_tag),
    .result_last    (result_last),
    .carry_out      (carry_out),
    .carry_out_code (carry_out_code),
    .carry_in       (carry_in),
    .carry_in_code  (carry_in_code),
    .status_sat     (status_sat)
  );

  // ---------------------------------------------------------------------------
  // Carry network stand-in
  // ---------------------------------------------------------------------------
  // The lane acts as the last lane of its block. A row supplies the sum of
  // the lower lanes, and the stand-in keeps each context's sum, code and
  // previous sample.
  logic signed [66:0] context_sum      [4];
  logic [1:0]         context_code     [4];
  logic [31:0]        context_previous [4];
  logic [66:0]        drive_value      [MAX_ROWS];
  logic [1:0]         drive_code       [MAX_ROWS];

  function automatic logic [1:0] combine(input logic [1:0] first, input logic [1:0] second);
    if (first == 2'd0) begin
      return second;
    end else if ((second == 2'd0) || (second == first)) begin
      return first;
    end else begin
      return 2'd3;
    end
  endfunction

  function automatic logic signed [66:0] saturate(input logic signed [66:0] value);
    if (value > 67'sh0_7FFF_FFFF_FFFF_FFFF) begin
      return 67'sh0_7FFF_FFFF_FFFF_FFFF;
    end else if (value < -67'sh0_8000_0000_0000_0000) begin
      return -67'sh0_8000_0000_0000_0000;
    end else begin
      return value;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  int errors = 0;
  int result_index = 0;
  int carry_index = 0;
  int saturation_index = 0;
  int rows;

  // Optional trace of register and bank writes, by the edge at which each lands
  bit trace;

  task automatic trace_edge(input int edge_number);
    if (u_lane.register_write) begin
      $display("TRACE edge %0d: register %0d <= %010x", edge_number + 1, u_lane.register_index,
               u_lane.register_data);
    end
    if (u_lane.bank_write) begin
      $display("TRACE edge %0d: bank %0d word %0d <= %010x", edge_number + 1, u_lane.write_bank,
               u_lane.write_address, u_lane.write_data);
    end
  endtask

  task automatic check_edge(input int edge_number);
    logic [255:0] row;
    logic [66:0]  lower;
    logic [1:0]   carry_context;
    logic signed [66:0] sum_in;
    logic [1:0]   code_in;

    // Control outputs must be known after reset
    if ((^{result_valid, status_sat}) === 1'bx) begin
      $display("ERROR edge %0d: unknown result_valid or status_sat", edge_number);
      errors++;
    end

    // Results
    if (result_valid) begin
      if (result_index >= int'(counts[1])) begin
        $display("ERROR edge %0d: unexpected result %08x", edge_number, result_data);
        errors++;
      end else if (results[result_index] !== {32'(edge_number), 2'd0, result_tag, 3'd0, result_last, result_data}) begin
        $display("ERROR edge %0d: result %0d got tag %0d last %0d data %08x, expected %018x",
                 edge_number, result_index, result_tag, result_last, result_data, results[result_index]);
        errors++;
      end
      result_index++;
    end

    // Saturation pulses
    if (status_sat) begin
      if ((saturation_index >= int'(counts[3])) || (saturation[saturation_index] !== 32'(edge_number))) begin
        $display("ERROR edge %0d: unexpected status_sat pulse", edge_number);
        errors++;
      end
      saturation_index++;
    end

    // Carry operand at T + 2, returned at T + 5
    if (edge_number >= 3) begin
      row = stimulus[edge_number - 3];
      if (row[120]) begin
        carry_context = row[123:122];
        lower   = row[191:125];
        if (carries[carry_index] !== {32'(edge_number), 2'd0, carry_out_code, carry_out}) begin
          $display("ERROR edge %0d: carry_out %0d got code %0d value %016x, expected %025x",
                   edge_number, carry_index, carry_out_code, carry_out, carries[carry_index]);
          errors++;
        end
        carry_index++;
        if (row[121]) begin
          drive_value[edge_number + 2] = {35'd0, row[124] ? carry_out[31:0] : context_previous[carry_context]};
          drive_code[edge_number + 2]  = 2'd0;
          context_previous[carry_context]    = carry_out[31:0];
        end else begin
          if (row[124]) begin
            context_sum[carry_context]  = '0;
            context_code[carry_context] = 2'd0;
          end
          sum_in  = context_sum[carry_context] + signed'(lower);
          code_in = combine(context_code[carry_context], row[193:192]);
          drive_value[edge_number + 2] = sum_in;
          drive_code[edge_number + 2]  = code_in;
          context_sum[carry_context]  = saturate(sum_in + 67'(signed'(carry_out)));
          context_code[carry_context] = combine(code_in, carry_out_code);
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "missing +vectors=DIRECTORY");
    end
    trace = $test$plusargs("trace");
    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    if (counts[1] != 0) begin
      $readmemh({directory, "/results.hex"}, results);
    end
    if (counts[2] != 0) begin
      $readmemh({directory, "/carry.hex"}, carries);
    end
    if (counts[3] != 0) begin
      $readmemh({directory, "/saturation.hex"}, saturation);
    end
    rows = int'(counts[0]);
    if ((rows == 0) || (rows + 8 > MAX_ROWS)) begin
      $fatal(1, "bad row count %0d", rows);
    end
    for (int index = 0; index < MAX_ROWS; index++) begin
      drive_value[index] = '0;
      drive_code[index]  = '0;
    end
    for (int index = 0; index < 4; index++) begin
      context_sum[index]      = '0;
      context_code[index]     = '0;
      context_previous[index] = '0;
    end

    // Reset
    rst_n        = 1'b0;
    sample_valid = 1'b0;
    uop_valid    = 1'b0;
    uop_rd_en    = 1'b0;
    carry_in     = '0;
    carry_in_code = '0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Row r is driven after edge r and captured at edge r + 1
    for (int row = 0; row < rows; row++) begin
      @(negedge clk);
      uop_rd_en     = stimulus[row][0];
      uop_rd_bank   = stimulus[row][2:1];
      uop_rd_addr   = stimulus[row][10:3];
      uop_valid     = stimulus[row][11];
      uop_word      = stimulus[row][75:12];
      uop_addr      = stimulus[row][83:76];
      uop_last      = stimulus[row][84];
      sample_valid  = stimulus[row][85];
      sample_slot   = stimulus[row][87:86];
      sample_a      = stimulus[row][103:88];
      sample_b      = stimulus[row][119:104];
      carry_in      = drive_value[row];
      carry_in_code = drive_code[row];
      @(posedge clk);
      #1;
      check_edge(row + 1);
      if (trace) begin
        trace_edge(row + 1);
      end
    end

    if ((result_index != int'(counts[1])) || (carry_index != int'(counts[2]))
        || (saturation_index != int'(counts[3]))) begin
      $display("ERROR counts: results %0d of %0d, carry %0d of %0d, saturation %0d of %0d",
               result_index, counts[1], carry_index, counts[2], saturation_index, counts[3]);
      errors++;
    end
    if (scan_out != 4'd0) begin
      $display("ERROR scan_out not tied low");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "LANE TB FAIL: %0d errors, %0d results, %0d carry operands", errors, result_index, carry_index);
    end
    $display("LANE TB PASS: %0d rows, %0d results, %0d carry operands, %0d saturation pulses",
             rows, result_index, carry_index, saturation_index);
    $finish;
  end

endmodule
