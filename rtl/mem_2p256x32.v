// Two-port 256 x 32 SRAM with the clear takeover and the scan-test hold.
module mem_2p256x32 (
  input         clk,
  input         rst_n,       // qualifies the access checks only
  input         test_mode,
  input         clear,       // clear engine owns both ports
  input  [6:0]  clear_addr,
  input         a_men,
  input         a_wen,
  input         a_ren,
  input  [7:0]  a_addr,
  input  [31:0] a_din,
  output [31:0] a_dout,
  input         b_men,
  input         b_wen,
  input         b_ren,
  input  [7:0]  b_addr,
  input  [31:0] b_din,
  output [31:0] b_dout
);

  // PORT SELECTION
  // The clear writes zero to the lower half on port A and the upper half on port B.
  wire        port_a_men = clear | a_men;
  wire        port_a_wen = clear | a_wen;
  wire        port_a_ren = ~clear & a_ren;
  wire [7:0]  port_a_addr = clear ? {1'b0, clear_addr} : a_addr;
  wire [31:0] port_a_din = clear ? 32'd0 : a_din;
  wire        port_b_men = clear | b_men;
  wire        port_b_wen = clear | b_wen;
  wire        port_b_ren = ~clear & b_ren;
  wire [7:0]  port_b_addr = clear ? {1'b1, clear_addr} : b_addr;
  wire [31:0] port_b_din = clear ? 32'd0 : b_din;

  // MACRO
  // MEN stays low under test_mode so that the array is idle during scan.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (port_a_men & ~test_mode),
    .A_WEN       (port_a_wen),
    .A_REN       (port_a_ren),
    .A_ADDR      (port_a_addr),
    .A_DIN       (port_a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'hffff_ffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (port_b_men & ~test_mode),
    .B_WEN       (port_b_wen),
    .B_REN       (port_b_ren),
    .B_ADDR      (port_b_addr),
    .B_DIN       (port_b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'hffff_ffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // ACCESS CHECKS
  // The checks wait for a first reset, because a random power-up state
  // reaches the wrapper before the reset does.
  reg reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;

  always @(posedge clk) begin
    if (reset_seen && rst_n && !test_mode) begin
      assert (!(a_men && a_wen && a_ren)) else $error("mem_2p256x32: port A read and write in one cycle");
      assert (!(b_men && b_wen && b_ren)) else $error("mem_2p256x32: port B read and write in one cycle");
      assert (!(clear && (a_men || b_men))) else $error("mem_2p256x32: access during the clear");
      assert (!(port_a_men && port_b_men && port_a_addr == port_b_addr && (port_a_wen || port_b_wen))) else $error("mem_2p256x32: both ports on address %0d with a write", port_a_addr);
    end
  end

endmodule
