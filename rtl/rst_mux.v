// Test-mode reset select on a kit mux, so that case analysis on the select cuts the unused input.
module rst_mux (
  input  functional_rst_n,
  input  test_rst_n,
  input  test_mode,
  output rst_out_n
);

  sg13g2_mux2_1 u_mux (
    .A0 (functional_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
