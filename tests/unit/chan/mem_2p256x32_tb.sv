// Memory wrapper testbench: write, read back, clear, test_mode hold and the collision check.
`timescale 1ns/1ps
module mem_2p256x32_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         test_mode = 1'b0;
  reg         clear = 1'b0;
  reg  [6:0]  clear_addr = 7'd0;
  reg         a_men = 1'b0;
  reg         a_wen = 1'b0;
  reg         a_ren = 1'b0;
  reg  [7:0]  a_addr = 8'd0;
  reg  [31:0] a_din = 32'd0;
  wire [31:0] a_dout;
  reg         b_men = 1'b0;
  reg         b_wen = 1'b0;
  reg         b_ren = 1'b0;
  reg  [7:0]  b_addr = 8'd0;
  reg  [31:0] b_din = 32'd0;
  wire [31:0] b_dout;
  integer     errors = 0;
  integer     index;

  always #3.675 clk = ~clk;

  mem_2p256x32 dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .clear      (clear),
    .clear_addr (clear_addr),
    .a_men      (a_men),
    .a_wen      (a_wen),
    .a_ren      (a_ren),
    .a_addr     (a_addr),
    .a_din      (a_din),
    .a_dout     (a_dout),
    .b_men      (b_men),
    .b_wen      (b_wen),
    .b_ren      (b_ren),
    .b_addr     (b_addr),
    .b_din      (b_din),
    .b_dout     (b_dout)
  );

  task automatic idle;
    begin
      a_men = 1'b0;
      a_wen = 1'b0;
      a_ren = 1'b0;
      b_men = 1'b0;
      b_wen = 1'b0;
      b_ren = 1'b0;
    end
  endtask

  task automatic check(input [31:0] seen, input [31:0] expected, input [8*24-1:0] what);
    begin
      if (seen !== expected) begin
        $display("MISMATCH %0s: %h, expected %h", what, seen, expected);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    // RESET
    @(negedge clk);
    rst_n = 1'b1;

    // FILL THROUGH PORT A
    @(negedge clk);
    for (index = 0; index < 256; index = index + 1) begin
      a_men = 1'b1;
      a_wen = 1'b1;
      a_addr = index[7:0];
      a_din = {index[7:0], ~index[7:0], index[7:0] ^ 8'h5a, 8'hc3};
      @(negedge clk);
    end
    idle();

    // READ BACK ON PORT B, WRITE PORT A ELSEWHERE
    for (index = 0; index < 256; index = index + 1) begin
      b_men = 1'b1;
      b_ren = 1'b1;
      b_addr = index[7:0];
      a_men = 1'b1;
      a_wen = 1'b1;
      a_addr = index[7:0] + 8'd128;
      a_din = 32'h0;
      if (index >= 128)
        a_men = 1'b0;
      @(negedge clk);
      if (index < 128)
        check(b_dout, {index[7:0], ~index[7:0], index[7:0] ^ 8'h5a, 8'hc3}, "port B read");
    end
    idle();

    // TEST MODE HOLDS THE ARRAY
    test_mode = 1'b1;
    a_men = 1'b1;
    a_wen = 1'b1;
    a_addr = 8'd3;
    a_din = 32'hdead_beef;
    @(negedge clk);
    idle();
    test_mode = 1'b0;
    a_men = 1'b1;
    a_ren = 1'b1;
    a_addr = 8'd3;
    @(negedge clk);
    check(a_dout, {8'd3, ~8'd3, 8'd3 ^ 8'h5a, 8'hc3}, "write under test_mode");
    idle();

    // CLEAR
    clear = 1'b1;
    for (index = 0; index < 128; index = index + 1) begin
      clear_addr = index[6:0];
      @(negedge clk);
    end
    clear = 1'b0;
    for (index = 0; index < 128; index = index + 1) begin
      a_men = 1'b1;
      a_ren = 1'b1;
      a_addr = index[7:0];
      b_men = 1'b1;
      b_ren = 1'b1;
      b_addr = index[7:0] + 8'd128;
      @(negedge clk);
      check(a_dout, 32'd0, "clear, lower half");
      check(b_dout, 32'd0, "clear, upper half");
    end
    idle();

    // COLLISION, EXPECTED TO FAIL THE RUN
    if ($test$plusargs("collide")) begin
      a_men = 1'b1;
      a_wen = 1'b1;
      a_addr = 8'd9;
      b_men = 1'b1;
      b_ren = 1'b1;
      b_addr = 8'd9;
      @(negedge clk);
      idle();
    end
    @(negedge clk);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
