// The analysis unit with the partition's reset synchronizer and sequencer, connected as in imc_chan.
module afb_reset_env (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [15:0] rx_i,
  input  [15:0] rx_q,
  input         rx_valid,
  input         smp_acc,
  input         smp_zero,
  input         frm_start,
  input         clr,
  input         adapt,
  input         tap_clr,
  input         cfg_en,
  input  [3:0]  cfg_mu,
  input  [15:0] cfg_delta,
  input  [15:0] coef_ana,
  input  [31:0] rd_data,
  output        hold,
  output        run,
  output [6:0]  phase,
  output        rd_en,
  output [7:0]  rd_addr,
  output        term_en,
  output        term_data,
  output        term_first,
  output        term_negate,
  output        term_last,
  output [3:0]  term_index,
  output [31:0] term_sample,
  output [15:0] term_coef
);

  wire       chan_rst_n;
  wire [7:0] write_ptr;

  rst_sync u_rst_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (chan_rst_n)
  );

  chan_seq u_seq (
    .clk         (clk),
    .rst_n       (chan_rst_n),
    .scan_en     (scan_en),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .rx_valid    (rx_valid),
    .smp_acc     (smp_acc),
    .smp_zero    (smp_zero),
    .frm_start   (frm_start),
    .clr         (clr),
    .adapt       (adapt),
    .tap_clr     (tap_clr),
    .cfg_en      (cfg_en),
    .cfg_mu      (cfg_mu),
    .cfg_delta   (cfg_delta),
    .run         (run),
    .phase       (phase),
    .write_ptr   (write_ptr),
    .clearing    (),
    .hold        (hold),
    .clear_addr  (),
    .ana_wr_en   (),
    .ana_wr_addr (),
    .ana_wr_data (),
    .frm_adapt   (),
    .frm_tap_clr (),
    .frm_en      (),
    .frm_mu      (),
    .frm_delta   (),
    .sts_ready   ()
  );

  afb u_afb (
    .clk         (clk),
    .rst_n       (chan_rst_n),
    .scan_en     (scan_en),
    .clear       (hold),
    .run         (run),
    .phase       (phase),
    .write_ptr   (write_ptr),
    .coef_ana    (coef_ana),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .term_en     (term_en),
    .term_data   (term_data),
    .term_first  (term_first),
    .term_negate (term_negate),
    .term_last   (term_last),
    .term_index  (term_index),
    .term_sample (term_sample),
    .term_coef   (term_coef)
  );

endmodule
