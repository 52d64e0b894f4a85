// Root clock select, scan_clk in test mode
module vbs_clock_mux (
  input  logic gpu_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk
);

  logic functional_mode;

  // The kit has no mux cell, so an AND-OR pair with an inverted select stands in.
  // test_mode is static in both modes, so the gate never glitches.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (scan_clk),
    .A2 (test_mode),
    .B1 (gpu_clk),
    .B2 (functional_mode),
    .Y  (clk)
  );

endmodule
