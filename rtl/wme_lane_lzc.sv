// -----------------------------------------------------------------------------
// wme_lane_lzc.sv
// Leading-zero counter as a balanced tree
// -----------------------------------------------------------------------------
module wme_lane_lzc #(
  parameter int COUNT_WIDTH = 6
) (
  input  logic [(1 << COUNT_WIDTH) - 1:0] value,
  output logic [COUNT_WIDTH - 1:0]        count,
  output logic                            zero
);

  localparam int WIDTH = 1 << COUNT_WIDTH;
  localparam int HALF  = WIDTH / 2;

  if (COUNT_WIDTH == 1) begin : g_leaf

    assign count = ~value[1];
    assign zero  = ~value[1] & ~value[0];

  end else begin : g_split

    logic [COUNT_WIDTH - 2:0] upper_count;
    logic [COUNT_WIDTH - 2:0] lower_count;
    logic                     upper_zero;
    logic                     lower_zero;

    wme_lane_lzc #(
      .COUNT_WIDTH (COUNT_WIDTH - 1)
    ) u_upper (
      .value (value[WIDTH - 1:HALF]),
      .count (upper_count),
      .zero  (upper_zero)
    );

    wme_lane_lzc #(
      .COUNT_WIDTH (COUNT_WIDTH - 1)
    ) u_lower (
      .value (value[HALF - 1:0]),
      .count (lower_count),
      .zero  (lower_zero)
    );

    assign count = upper_zero ? {1'b1, lower_count} : {1'b0, upper_count};
    assign zero  = upper_zero & lower_zero;

  end

endmodule
