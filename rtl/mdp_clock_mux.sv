// Clock mux

module mdp_clock_mux (
  input  logic select,
  input  logic clock_a,
  input  logic clock_b,
  output logic clock_out
);

  logic select_n;

  // Build the mux from an inverter and an AND-OR cell
  // The kit has no mux cell. The select is static in every mode, so the AND-OR cell cannot glitch,
  // and u_cell keeps its name for the generated clock on its output.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (select_n),
    .A2 (clock_a),
    .B1 (select),
    .B2 (clock_b),
    .Y  (clock_out)
  );

endmodule
