// Two-stage reset synchronizer with a scan bypass.
module rst_sync (
  input  clk,
  input  rst_in_n,     // raw reset pin
  input  test_mode,
  input  test_rst_n,   // reset pin that drives the domain under test_mode
  output rst_out_n
);

  // The stages have no reset pin, so that assertion and release both reach
  // the domain on an edge of clk.
  reg [1:0] stage;

  always @(posedge clk) begin
    stage[0] <= rst_in_n;
    stage[1] <= stage[0];
  end

  rst_mux u_rst_mux (
    .functional_rst_n (stage[1]),
    .test_rst_n       (test_rst_n),
    .test_mode        (test_mode),
    .rst_out_n        (rst_out_n)
  );

endmodule
