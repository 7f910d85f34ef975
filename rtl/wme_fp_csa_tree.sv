// -----------------------------------------------------------------------------
// wme_fp_csa_tree.sv
// Carry-save reduction of rows to two
// -----------------------------------------------------------------------------
module wme_fp_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each level takes groups of four rows through 4:2 compressors. Three rows
  // left over go through a 3:2 counter, and one or two pass unchanged.
  function automatic int next_count(int count);
    return count / 4 * 2 + ((count % 4 == 3) ? 2 : count % 4);
  endfunction

  function automatic int row_count(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = next_count(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int row_offset(int level);
    int offset;
    offset = 0;
    for (int step = 0; step < level; step++) begin
      offset = offset + row_count(step);
    end
    return offset;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LAST   = row_offset(LEVELS);
  localparam int NODES  = row_offset(LEVELS + 1);

  logic [WIDTH-1:0] node [NODES];

  for (genvar index = 0; index < ROWS; index++) begin : g_input
    assign node[index] = rows[index];
  end

  // Reduction levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = row_count(level);
    localparam int GROUPS = COUNT / 4;
    localparam int REST   = COUNT % 4;
    localparam int SOURCE = row_offset(level);
    localparam int TARGET = row_offset(level + 1);

    // The compressor's column carry depends on three inputs only, so it does
    // not ripple along the row.
    for (genvar group = 0; group < GROUPS; group++) begin : g_compressor
      logic [WIDTH-1:0] w;
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] column_carry;
      logic [WIDTH-1:0] column_in;
      logic [WIDTH-1:0] partial;
      logic [WIDTH-1:0] row_carry;

      assign w            = node[SOURCE + 4 * group];
      assign x            = node[SOURCE + 4 * group + 1];
      assign y            = node[SOURCE + 4 * group + 2];
      assign z            = node[SOURCE + 4 * group + 3];
      assign column_carry = (w & x) | (w & y) | (x & y);
      assign column_in    = {column_carry[WIDTH-2:0], 1'b0};
      assign partial      = w ^ x ^ y ^ z;
      assign row_carry    = (partial & column_in) | (~partial & z);

      assign node[TARGET + 2 * group]     = partial ^ column_in;
      assign node[TARGET + 2 * group + 1] = {row_carry[WIDTH-2:0], 1'b0};
    end

    if (REST == 3) begin : g_counter
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;

      assign x        = node[SOURCE + 4 * GROUPS];
      assign y        = node[SOURCE + 4 * GROUPS + 1];
      assign z        = node[SOURCE + 4 * GROUPS + 2];
      assign majority = (x & y) | (x & z) | (y & z);

      assign node[TARGET + 2 * GROUPS]     = x ^ y ^ z;
      assign node[TARGET + 2 * GROUPS + 1] = {majority[WIDTH-2:0], 1'b0};
    end else begin : g_pass
      for (genvar rest = 0; rest < REST; rest++) begin : g_row
        assign node[TARGET + 2 * GROUPS + rest] = node[SOURCE + 4 * GROUPS + rest];
      end
    end
  end

  // Final pair
  assign sum = node[LAST];

  if (row_count(LEVELS) == 2) begin : g_pair
    assign carry = node[LAST + 1];
  end else begin : g_single
    assign carry = '0;
  end

endmodule
