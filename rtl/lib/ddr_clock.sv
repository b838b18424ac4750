// ===========================================================================
// ddr_clock.sv   Forwarded clock from a select-driven mux
// ===========================================================================

module ddr_clock (
  input  wire clk,
  output wire q
);

  sg13g2_mux2_2 u_mux (
    .A0 (1'b0),
    .A1 (1'b1),
    .S  (clk),
    .X  (q)
  );

endmodule
