// -----------------------------------------------------------------------------
// wme_clock_mux.sv
// Static clock multiplexer from kit cells
// -----------------------------------------------------------------------------
module wme_clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // The select is static in every mode, so no glitch protection is needed.
  // Constraints name the output pin u_mux/Y.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clock_0),
    .A2 (select_n),
    .B1 (clock_1),
    .B2 (select),
    .Y  (clock_out)
  );

endmodule
