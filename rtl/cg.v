// Clock gate built on the kit's scan-enabled latch gate.
module cg (
  input  clk,
  input  en,
  input  te,
  output gclk
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (en),
    .SCE  (te),
    .GCLK (gclk)
  );

endmodule
