// Static select between a functional clock and the scan clock.
module clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_mode;

  // The kit has no MUX2, so the select is an AO22 with an inverted mode input
  INVx1_ASAP7_75t_R u_invert (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_functional),
    .A2 (functional_mode),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
