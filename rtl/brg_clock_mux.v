// Scan clock mux: scan_mode selects scan_clk in place of the functional clock
module brg_clock_mux (
  input  wire functional_clk,
  input  wire scan_clk,
  input  wire scan_mode,
  output wire clk_out
);

  wire functional_select;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
