// Springer-IMC top level: four receive-channel partitions and their control.
module imc_top (
  input         clk,
  input         bus_clk,
  input         rst_n,
  input         bus_rst_n,

  // RX, WEST
  input         rx_valid,
  input  [15:0] rx0_i,
  input  [15:0] rx0_q,
  input  [15:0] rx1_i,
  input  [15:0] rx1_q,
  input  [15:0] rx2_i,
  input  [15:0] rx2_q,
  input  [15:0] rx3_i,
  input  [15:0] rx3_q,

  // OUTPUT, EAST
  output [15:0] out0_i,
  output [15:0] out0_q,
  output        out0_valid,
  output [15:0] out1_i,
  output [15:0] out1_q,
  output        out1_valid,
  output [15:0] out2_i,
  output [15:0] out2_q,
  output        out2_valid,
  output [15:0] out3_i,
  output [15:0] out3_q,
  output        out3_valid,

  // CHIRP AND AXI4-LITE, NORTH
  input         chirp_start,
  input  [11:0] s_axi_awaddr,
  input         s_axi_awvalid,
  output        s_axi_awready,
  input  [31:0] s_axi_wdata,
  input  [3:0]  s_axi_wstrb,
  input         s_axi_wvalid,
  output        s_axi_wready,
  output [1:0]  s_axi_bresp,
  output        s_axi_bvalid,
  input         s_axi_bready,
  input  [11:0] s_axi_araddr,
  input         s_axi_arvalid,
  output        s_axi_arready,
  output [31:0] s_axi_rdata,
  output [1:0]  s_axi_rresp,
  output        s_axi_rvalid,
  input         s_axi_rready,

  // TEST, SOUTH
  input         test_mode,
  input         scan_en,
  input  [17:0] scan_in,
  output [17:0] scan_out
);

  // RESETS
  wire clk_rst_n;
  wire bus_domain_rst_n;

  rst_sync u_rst_sync_clk (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (clk_rst_n)
  );

  rst_sync u_rst_sync_bus (
    .clk        (bus_clk),
    .rst_in_n   (bus_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (bus_domain_rst_n)
  );

  // REGISTER BANK
  wire        run;
  wire        canc_en;
  wire [1:0]  adapt_mode;
  wire        chirp_clr;
  wire [3:0]  mu;
  wire [15:0] delta;
  wire [31:0] thr_on;
  wire [31:0] thr_off;
  wire [3:0]  ch_mask;
  wire        event_clear_toggle;
  wire [3:0]  event_clear_mask;
  wire        clk_live;
  wire        locked;
  wire        ready;
  wire        clearing;
  wire        adapt;
  wire [3:0]  events;
  wire [15:0] drop_count;
  wire [15:0] empty_count;
  wire [15:0] chirp_count;
  wire [7:0]  relock_count;
  wire        coef_write;
  wire [5:0]  coef_write_index;
  wire [1:0]  coef_write_strobe;
  wire [15:0] coef_write_data;
  wire [5:0]  coef_read_index;
  wire        coef_read;
  wire [15:0] coef_read_data;

  axil_regs u_axil_regs (
    .bus_clk            (bus_clk),
    .bus_rst_n          (bus_domain_rst_n),
    .scan_en            (scan_en),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .run                (run),
    .canc_en            (canc_en),
    .adapt_mode         (adapt_mode),
    .chirp_clr          (chirp_clr),
    .mu                 (mu),
    .delta              (delta),
    .thr_on             (thr_on),
    .thr_off            (thr_off),
    .ch_mask            (ch_mask),
    .event_clear_toggle (event_clear_toggle),
    .event_clear_mask   (event_clear_mask),
    .clk_live           (clk_live),
    .status             ({clearing, adapt, ready, locked}),
    .events             (events),
    .drop_count         (drop_count),
    .empty_count        (empty_count),
    .chirp_count        (chirp_count),
    .relock_count       (relock_count),
    .coef_write         (coef_write),
    .coef_write_index   (coef_write_index),
    .coef_write_strobe  (coef_write_strobe),
    .coef_write_data    (coef_write_data),
    .coef_read_index    (coef_read_index),
    .coef_read          (coef_read),
    .coef_read_data     (coef_read_data)
  );

  // FRAME CONTROL
  wire [3:0]   sts_ready;
  wire [3:0]   sts_sat;
  wire         smp_acc;
  wire         smp_zero;
  wire         frm_start;
  wire         clr;
  wire         tap_clr;
  wire         cfg_en;
  wire [3:0]   cfg_mu;
  wire [15:0]  cfg_delta;
  wire         grid_on;
  wire         frame_load;
  wire [2:0]   slot;
  wire [3:0]   slot_phase;

  frame_ctrl u_frame_ctrl (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .rx_valid           (rx_valid),
    .chirp_start        (chirp_start),
    .sts_ready          (sts_ready),
    .sts_sat            (sts_sat),
    .ch_mask            (ch_mask),
    .run                (run),
    .chirp_clr          (chirp_clr),
    .canc_en            (canc_en),
    .mu                 (mu),
    .delta              (delta),
    .event_clear_toggle (event_clear_toggle),
    .event_clear_mask   (event_clear_mask),
    .smp_acc            (smp_acc),
    .smp_zero           (smp_zero),
    .frm_start          (frm_start),
    .clr                (clr),
    .tap_clr            (tap_clr),
    .cfg_en             (cfg_en),
    .cfg_mu             (cfg_mu),
    .cfg_delta          (cfg_delta),
    .grid_on            (grid_on),
    .frame_load         (frame_load),
    .slot               (slot),
    .slot_phase         (slot_phase),
    .clk_live           (clk_live),
    .locked             (locked),
    .ready              (ready),
    .clearing           (clearing),
    .events             (events),
    .drop_count         (drop_count),
    .empty_count        (empty_count),
    .chirp_count        (chirp_count),
    .relock_count       (relock_count)
  );

  // COEFFICIENTS
  wire [15:0] coef_ana;
  wire [15:0] coef_syn;

  coef_bank u_coef_bank (
    .bus_clk      (bus_clk),
    .bus_rst_n    (bus_domain_rst_n),
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .write_enable (coef_write),
    .write_index  (coef_write_index),
    .write_strobe (coef_write_strobe),
    .write_data   (coef_write_data),
    .read_index   (coef_read_index),
    .read_enable  (coef_read),
    .read_data    (coef_read_data),
    .grid_on      (grid_on),
    .slot         (slot),
    .slot_phase   (slot_phase),
    .coef_ana     (coef_ana),
    .coef_syn     (coef_syn)
  );

  // DETECTOR
  wire [3:0]   nrg_valid;
  wire [127:0] nrg_data;

  ifd u_ifd (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .grid_on    (grid_on),
    .frame_load (frame_load),
    .slot       (slot),
    .slot_phase (slot_phase),
    .nrg_valid  (nrg_valid),
    .nrg_data   (nrg_data),
    .thr_on     (thr_on),
    .thr_off    (thr_off),
    .ch_mask    (ch_mask),
    .adapt_mode (adapt_mode),
    .adapt      (adapt)
  );

  // PARTITIONS
  wire [63:0] chan_out_i;
  wire [63:0] chan_out_q;
  wire [3:0]  chan_out_valid;

  imc_chan u_chan0 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .rx_i      (rx0_i),
    .rx_q      (rx0_q),
    .rx_valid  (rx_valid),
    .smp_acc   (smp_acc),
    .smp_zero  (smp_zero),
    .frm_start (frm_start),
    .clr       (clr),
    .adapt     (adapt),
    .tap_clr   (tap_clr),
    .coef_ana  (coef_ana),
    .coef_syn  (coef_syn),
    .cfg_en    (cfg_en),
    .cfg_mu    (cfg_mu),
    .cfg_delta (cfg_delta),
    .out_i     (chan_out_i[15:0]),
    .out_q     (chan_out_q[15:0]),
    .out_valid (chan_out_valid[0]),
    .nrg_data  (nrg_data[31:0]),
    .nrg_valid (nrg_valid[0]),
    .sts_ready (sts_ready[0]),
    .sts_sat   (sts_sat[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  imc_chan u_chan1 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .rx_i      (rx1_i),
    .rx_q      (rx1_q),
    .rx_valid  (rx_valid),
    .smp_acc   (smp_acc),
    .smp_zero  (smp_zero),
    .frm_start (frm_start),
    .clr       (clr),
    .adapt     (adapt),
    .tap_clr   (tap_clr),
    .coef_ana  (coef_ana),
    .coef_syn  (coef_syn),
    .cfg_en    (cfg_en),
    .cfg_mu    (cfg_mu),
    .cfg_delta (cfg_delta),
    .out_i     (chan_out_i[31:16]),
    .out_q     (chan_out_q[31:16]),
    .out_valid (chan_out_valid[1]),
    .nrg_data  (nrg_data[63:32]),
    .nrg_valid (nrg_valid[1]),
    .sts_ready (sts_ready[1]),
    .sts_sat   (sts_sat[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  imc_chan u_chan2 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .rx_i      (rx2_i),
    .rx_q      (rx2_q),
    .rx_valid  (rx_valid),
    .smp_acc   (smp_acc),
    .smp_zero  (smp_zero),
    .frm_start (frm_start),
    .clr       (clr),
    .adapt     (adapt),
    .tap_clr   (tap_clr),
    .coef_ana  (coef_ana),
    .coef_syn  (coef_syn),
    .cfg_en    (cfg_en),
    .cfg_mu    (cfg_mu),
    .cfg_delta (cfg_delta),
    .out_i     (chan_out_i[47:32]),
    .out_q     (chan_out_q[47:32]),
    .out_valid (chan_out_valid[2]),
    .nrg_data  (nrg_data[95:64]),
    .nrg_valid (nrg_valid[2]),
    .sts_ready (sts_ready[2]),
    .sts_sat   (sts_sat[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  imc_chan u_chan3 (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .rx_i      (rx3_i),
    .rx_q      (rx3_q),
    .rx_valid  (rx_valid),
    .smp_acc   (smp_acc),
    .smp_zero  (smp_zero),
    .frm_start (frm_start),
    .clr       (clr),
    .adapt     (adapt),
    .tap_clr   (tap_clr),
    .coef_ana  (coef_ana),
    .coef_syn  (coef_syn),
    .cfg_en    (cfg_en),
    .cfg_mu    (cfg_mu),
    .cfg_delta (cfg_delta),
    .out_i     (chan_out_i[63:48]),
    .out_q     (chan_out_q[63:48]),
    .out_valid (chan_out_valid[3]),
    .nrg_data  (nrg_data[127:96]),
    .nrg_valid (nrg_valid[3]),
    .sts_ready (sts_ready[3]),
    .sts_sat   (sts_sat[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // Bits 16 and 17 carry the top's own chains, which are stitched after
  // placement.
  assign scan_out[17:16] = 2'b00;

  // OUTPUT ALIGNMENT
  wire [63:0] out_i;
  wire [63:0] out_q;
  wire [3:0]  out_valid;

  out_align u_out_align (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .grid_on    (grid_on),
    .locked     (locked),
    .slot_phase (slot_phase),
    .in_valid   (chan_out_valid),
    .in_i       (chan_out_i),
    .in_q       (chan_out_q),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q)
  );

  assign out0_i = out_i[15:0];
  assign out0_q = out_q[15:0];
  assign out0_valid = out_valid[0];
  assign out1_i = out_i[31:16];
  assign out1_q = out_q[31:16];
  assign out1_valid = out_valid[1];
  assign out2_i = out_i[47:32];
  assign out2_q = out_q[47:32];
  assign out2_valid = out_valid[2];
  assign out3_i = out_i[63:48];
  assign out3_q = out_q[63:48];
  assign out3_valid = out_valid[3];

endmodule
