// -----------------------------------------------------------------------------
// wme_fp_leading_zeros.sv
// Leading-zero count of a 32-bit word
// -----------------------------------------------------------------------------
module wme_fp_leading_zeros (
  input  logic [31:0] value,
  output logic [4:0]  count,
  output logic        zero
);

  // Groups of 2^level bits, each with an all-zero flag and its own count
  logic [31:0]      group_zero  [6];
  logic [31:0][4:0] group_count [6];

  for (genvar index = 0; index < 32; index++) begin : g_bit
    assign group_zero[0][index]  = ~value[index];
    assign group_count[0][index] = '0;
  end

  for (genvar level = 1; level <= 5; level++) begin : g_level
    for (genvar group = 0; group < (32 >> level); group++) begin : g_group
      logic high_zero;

      assign high_zero                   = group_zero[level-1][2 * group + 1];
      assign group_zero[level][group]    = high_zero & group_zero[level-1][2 * group];
      assign group_count[level][group]   = high_zero ? (group_count[level-1][2 * group] | 5'(1 << (level - 1))) : group_count[level-1][2 * group + 1];
    end

    for (genvar group = (32 >> level); group < 32; group++) begin : g_unused
      assign group_zero[level][group]  = 1'b0;
      assign group_count[level][group] = '0;
    end
  end

  assign count = group_count[5][0];
  assign zero  = group_zero[5][0];

endmodule
