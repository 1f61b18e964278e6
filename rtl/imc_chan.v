// One receive channel of the canceller: analysis, FFT, canceller, synthesis and output delay.
module imc_chan #(
  parameter NLMS_LANES = 2
) (
  input         clk,
  input         rst_n,
  input  [15:0] rx_i,
  input  [15:0] rx_q,
  input         rx_valid,
  input         smp_acc,
  input         smp_zero,
  input         frm_start,
  input         clr,
  input         adapt,
  input         tap_clr,
  input  [15:0] coef_ana,
  input  [15:0] coef_syn,
  input         cfg_en,
  input  [3:0]  cfg_mu,
  input  [15:0] cfg_delta,
  output [15:0] out_i,
  output [15:0] out_q,
  output        out_valid,
  output [31:0] nrg_data,
  output        nrg_valid,
  output        sts_ready,
  output        sts_sat,
  input         scan_en,
  input         test_mode,
  input  [3:0]  scan_in,
  output [3:0]  scan_out
);

  // PARTITION RESET
  // The pin carries the top's synchronized reset across the die. A local
  // synchronizer takes it at the pin, so that the wide reset tree inside the
  // partition starts from a register and has a whole cycle.
  wire chan_rst_n;

  rst_sync u_rst_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (chan_rst_n)
  );

  // SEQUENCER
  wire        run;
  wire [6:0]  phase;
  wire [7:0]  write_ptr;
  wire        clearing;
  wire        hold;
  wire [6:0]  clear_addr;
  wire        ana_wr_en;
  wire [7:0]  ana_wr_addr;
  wire [31:0] ana_wr_data;
  wire        frm_adapt;
  wire        frm_tap_clr;
  wire        frm_en;
  wire [3:0]  frm_mu;
  wire [15:0] frm_delta;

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
    .clearing    (clearing),
    .hold        (hold),
    .clear_addr  (clear_addr),
    .ana_wr_en   (ana_wr_en),
    .ana_wr_addr (ana_wr_addr),
    .ana_wr_data (ana_wr_data),
    .frm_adapt   (frm_adapt),
    .frm_tap_clr (frm_tap_clr),
    .frm_en      (frm_en),
    .frm_mu      (frm_mu),
    .frm_delta   (frm_delta),
    .sts_ready   (sts_ready)
  );

  // ANALYSIS
  wire        ana_rd_en;
  wire [7:0]  ana_rd_addr;
  wire [31:0] ana_rd_data;
  wire        ana_term_en;
  wire        ana_term_data;
  wire        ana_term_first;
  wire        ana_term_negate;
  wire        ana_term_last;
  wire [3:0]  ana_term_index;
  wire [31:0] ana_term_sample;
  wire [15:0] ana_term_coef;
  wire        sum_next;
  wire [3:0]  sum_next_index;
  wire [20:0] sum_re;
  wire [20:0] sum_im;

  mem_1p256x32 #(
    .CLEAR_HALF (1)
  ) u_mem_ana (
    .clk        (clk),
    .rst_n      (chan_rst_n),
    .test_mode  (test_mode),
    .clear      (clearing),
    .clear_addr (clear_addr),
    .a_men      (ana_wr_en),
    .a_wen      (ana_wr_en),
    .a_ren      (1'b0),
    .a_addr     (ana_wr_addr),
    .a_din      (ana_wr_data),
    .a_dout     (),
    .b_men      (ana_rd_en),
    .b_wen      (1'b0),
    .b_ren      (ana_rd_en),
    .b_addr     (ana_rd_addr),
    .b_din      (32'd0),
    .b_dout     (ana_rd_data)
  );

  afb u_afb (
    .clk            (clk),
    .rst_n          (chan_rst_n),
    .scan_en        (scan_en),
    .clear          (hold),
    .run            (run),
    .phase          (phase),
    .write_ptr      (write_ptr),
    .coef_ana       (coef_ana),
    .rd_en          (ana_rd_en),
    .rd_addr        (ana_rd_addr),
    .rd_data        (ana_rd_data),
    .term_en        (ana_term_en),
    .term_data      (ana_term_data),
    .term_first     (ana_term_first),
    .term_negate    (ana_term_negate),
    .term_last      (ana_term_last),
    .term_index     (ana_term_index),
    .term_sample    (ana_term_sample),
    .term_coef      (ana_term_coef)
  );

  // ROTATOR
  wire        drain_next;
  wire [3:0]  drain_index;
  wire [19:0] drain_re;
  wire [19:0] drain_im;
  wire        rot_fwd_valid;
  wire        rot_inv_valid;
  wire [3:0]  rot_index;
  wire [19:0] rot_fwd_re;
  wire [19:0] rot_fwd_im;
  wire [15:0] rot_inv_re;
  wire [15:0] rot_inv_im;
  wire        rot_sat;
  wire        mul_next;
  wire [2:0]  mul_twiddle;
  wire [20:0] mul_re;
  wire [20:0] mul_im;
  wire [37:0] prod_sum;
  wire [37:0] prod_re;
  wire [37:0] prod_im;

  hbrot u_hbrot (
    .clk            (clk),
    .rst_n          (chan_rst_n),
    .scan_en        (scan_en),
    .clear          (hold),
    .fwd_next       (sum_next),
    .fwd_next_index (sum_next_index),
    .fwd_re         (sum_re),
    .fwd_im         (sum_im),
    .inv_next       (drain_next),
    .inv_next_index (drain_index),
    .inv_re         (drain_re),
    .inv_im         (drain_im),
    .fft_next       (mul_next),
    .fft_twiddle    (mul_twiddle),
    .fft_re         (mul_re),
    .fft_im         (mul_im),
    .fwd_valid      (rot_fwd_valid),
    .inv_valid      (rot_inv_valid),
    .out_index      (rot_index),
    .fwd_out_re     (rot_fwd_re),
    .fwd_out_im     (rot_fwd_im),
    .inv_out_re     (rot_inv_re),
    .inv_out_im     (rot_inv_im),
    .inv_sat        (rot_sat),
    .prod_sum       (prod_sum),
    .prod_re        (prod_re),
    .prod_im        (prod_im)
  );

  // FFT ENGINE
  wire        fft_valid;
  wire [2:0]  fft_k;
  wire [15:0] fft_d_i;
  wire [15:0] fft_d_q;
  wire [15:0] fft_r_i;
  wire [15:0] fft_r_q;
  wire        neg_valid;
  wire [15:0] neg_re;
  wire [15:0] neg_im;
  wire        fft_sat;
  wire        e_valid;
  wire [2:0]  e_k;
  wire [15:0] e_i;
  wire [15:0] e_q;

  fft16 u_fft16 (
    .clk         (clk),
    .rst_n       (chan_rst_n),
    .scan_en     (scan_en),
    .clear       (hold),
    .run         (run),
    .phase       (phase),
    .load_valid  (rot_fwd_valid),
    .load_index  (rot_index),
    .load_re     (rot_fwd_re),
    .load_im     (rot_fwd_im),
    .e_valid     (e_valid),
    .e_k         (e_k),
    .e_i         (e_i),
    .e_q         (e_q),
    .drain_next  (drain_next),
    .drain_index (drain_index),
    .drain_re    (drain_re),
    .drain_im    (drain_im),
    .fft_valid   (fft_valid),
    .fft_k       (fft_k),
    .fft_d_i     (fft_d_i),
    .fft_d_q     (fft_d_q),
    .fft_r_i     (fft_r_i),
    .fft_r_q     (fft_r_q),
    .neg_valid   (neg_valid),
    .neg_re      (neg_re),
    .neg_im      (neg_im),
    .sat         (fft_sat),
    .mul_next    (mul_next),
    .mul_twiddle (mul_twiddle),
    .mul_re      (mul_re),
    .mul_im      (mul_im),
    .prod_sum    (prod_sum),
    .prod_re     (prod_re),
    .prod_im     (prod_im)
  );

  nrg u_nrg (
    .clk       (clk),
    .rst_n     (chan_rst_n),
    .scan_en   (scan_en),
    .clear     (hold),
    .neg_valid (neg_valid),
    .neg_re    (neg_re),
    .neg_im    (neg_im),
    .nrg_data  (nrg_data),
    .nrg_valid (nrg_valid)
  );

  // CANCELLER
  wire        ref_a_men;
  wire        ref_a_wen;
  wire        ref_a_ren;
  wire [7:0]  ref_a_addr;
  wire [31:0] ref_a_din;
  wire [31:0] ref_a_dout;
  wire        ref_b_men;
  wire        ref_b_wen;
  wire        ref_b_ren;
  wire [7:0]  ref_b_addr;
  wire [31:0] ref_b_din;
  wire [31:0] ref_b_dout;
  wire        tap_a_men;
  wire        tap_a_wen;
  wire        tap_a_ren;
  wire [7:0]  tap_a_addr;
  wire [31:0] tap_a_din;
  wire [31:0] tap_a_dout;
  wire        tap_b_men;
  wire        tap_b_wen;
  wire        tap_b_ren;
  wire [7:0]  tap_b_addr;
  wire [31:0] tap_b_din;
  wire [31:0] tap_b_dout;
  wire        nlms_sat;

  nlms #(
    .NLMS_LANES (NLMS_LANES)
  ) u_nlms (
    .clk         (clk),
    .rst_n       (chan_rst_n),
    .scan_en     (scan_en),
    .clr         (hold),
    .run         (run),
    .phase       (phase),
    .frm_adapt   (frm_adapt),
    .frm_tap_clr (frm_tap_clr),
    .frm_en      (frm_en),
    .frm_mu      (frm_mu),
    .frm_delta   (frm_delta),
    .fft_valid   (fft_valid),
    .fft_k       (fft_k),
    .fft_d_i     (fft_d_i),
    .fft_d_q     (fft_d_q),
    .fft_r_i     (fft_r_i),
    .fft_r_q     (fft_r_q),
    .e_valid     (e_valid),
    .e_k         (e_k),
    .e_i         (e_i),
    .e_q         (e_q),
    .sat         (nlms_sat),
    .ref_a_men   (ref_a_men),
    .ref_a_wen   (ref_a_wen),
    .ref_a_ren   (ref_a_ren),
    .ref_a_addr  (ref_a_addr),
    .ref_a_din   (ref_a_din),
    .ref_a_dout  (ref_a_dout),
    .ref_b_men   (ref_b_men),
    .ref_b_wen   (ref_b_wen),
    .ref_b_ren   (ref_b_ren),
    .ref_b_addr  (ref_b_addr),
    .ref_b_din   (ref_b_din),
    .ref_b_dout  (ref_b_dout),
    .tap_a_men   (tap_a_men),
    .tap_a_wen   (tap_a_wen),
    .tap_a_ren   (tap_a_ren),
    .tap_a_addr  (tap_a_addr),
    .tap_a_din   (tap_a_din),
    .tap_a_dout  (tap_a_dout),
    .tap_b_men   (tap_b_men),
    .tap_b_wen   (tap_b_wen),
    .tap_b_ren   (tap_b_ren),
    .tap_b_addr  (tap_b_addr),
    .tap_b_din   (tap_b_din),
    .tap_b_dout  (tap_b_dout)
  );

  // CANCELLER MEMORIES
  // One lane fits the delay lines and taps on single-port macros. Two lanes
  // need both ports of each, so they keep the two-port macros.
  if (NLMS_LANES == 1) begin : one_lane
    mem_1p256x32 #(
      .CLEAR_HALF (0)
    ) u_mem_ref (
      .clk        (clk),
      .rst_n      (chan_rst_n),
      .test_mode  (test_mode),
      .clear      (clearing),
      .clear_addr (clear_addr),
      .a_men      (ref_a_men),
      .a_wen      (ref_a_wen),
      .a_ren      (ref_a_ren),
      .a_addr     (ref_a_addr),
      .a_din      (ref_a_din),
      .a_dout     (ref_a_dout),
      .b_men      (ref_b_men),
      .b_wen      (ref_b_wen),
      .b_ren      (ref_b_ren),
      .b_addr     (ref_b_addr),
      .b_din      (ref_b_din),
      .b_dout     (ref_b_dout)
    );

    mem_1p256x32 #(
      .CLEAR_HALF (0)
    ) u_mem_tap (
      .clk        (clk),
      .rst_n      (chan_rst_n),
      .test_mode  (test_mode),
      .clear      (clearing),
      .clear_addr (clear_addr),
      .a_men      (tap_a_men),
      .a_wen      (tap_a_wen),
      .a_ren      (tap_a_ren),
      .a_addr     (tap_a_addr),
      .a_din      (tap_a_din),
      .a_dout     (tap_a_dout),
      .b_men      (tap_b_men),
      .b_wen      (tap_b_wen),
      .b_ren      (tap_b_ren),
      .b_addr     (tap_b_addr),
      .b_din      (tap_b_din),
      .b_dout     (tap_b_dout)
    );
  end else begin : two_lanes
    mem_2p256x32 u_mem_ref (
      .clk        (clk),
      .rst_n      (chan_rst_n),
      .test_mode  (test_mode),
      .clear      (clearing),
      .clear_addr (clear_addr),
      .a_men      (ref_a_men),
      .a_wen      (ref_a_wen),
      .a_ren      (ref_a_ren),
      .a_addr     (ref_a_addr),
      .a_din      (ref_a_din),
      .a_dout     (ref_a_dout),
      .b_men      (ref_b_men),
      .b_wen      (ref_b_wen),
      .b_ren      (ref_b_ren),
      .b_addr     (ref_b_addr),
      .b_din      (ref_b_din),
      .b_dout     (ref_b_dout)
    );

    mem_2p256x32 u_mem_tap (
      .clk        (clk),
      .rst_n      (chan_rst_n),
      .test_mode  (test_mode),
      .clear      (clearing),
      .clear_addr (clear_addr),
      .a_men      (tap_a_men),
      .a_wen      (tap_a_wen),
      .a_ren      (tap_a_ren),
      .a_addr     (tap_a_addr),
      .a_din      (tap_a_din),
      .a_dout     (tap_a_dout),
      .b_men      (tap_b_men),
      .b_wen      (tap_b_wen),
      .b_ren      (tap_b_ren),
      .b_addr     (tap_b_addr),
      .b_din      (tap_b_din),
      .b_dout     (tap_b_dout)
    );
  end

  // SYNTHESIS
  wire [2:0]  syn_block;
  wire        syn_rd_en;
  wire [7:0]  syn_rd_addr;
  wire [31:0] syn_rd_data;
  wire        syn_term_en;
  wire        syn_term_data;
  wire        syn_term_first;
  wire        syn_term_negate;
  wire        syn_term_last;
  wire [31:0] syn_term_sample;
  wire [15:0] syn_term_coef;
  wire        syn_done;
  wire [20:0] syn_re;
  wire [20:0] syn_im;
  wire        z_valid;
  wire [15:0] z_re;
  wire [15:0] z_im;
  wire        z_sat;
  wire        syn_a_en;
  wire        syn_a_wr;
  wire [7:0]  syn_a_addr;
  wire [31:0] syn_a_wdata;
  wire [31:0] syn_a_rdata;

  sfb u_sfb (
    .clk         (clk),
    .rst_n       (chan_rst_n),
    .scan_en     (scan_en),
    .clear       (hold),
    .run         (run),
    .phase       (phase),
    .coef_syn    (coef_syn),
    .block       (syn_block),
    .rd_en       (syn_rd_en),
    .rd_addr     (syn_rd_addr),
    .rd_data     (syn_rd_data),
    .term_en     (syn_term_en),
    .term_data   (syn_term_data),
    .term_first  (syn_term_first),
    .term_negate (syn_term_negate),
    .term_last   (syn_term_last),
    .term_sample (syn_term_sample),
    .term_coef   (syn_term_coef),
    .acc_done    (syn_done),
    .acc_re      (syn_re),
    .acc_im      (syn_im),
    .z_valid     (z_valid),
    .z_re        (z_re),
    .z_im        (z_im),
    .z_sat       (z_sat)
  );

  // SHARED POLYPHASE MAC
  pfb_mac u_mac (
    .clk            (clk),
    .rst_n          (chan_rst_n),
    .clear          (hold),
    .ana_en         (ana_term_en),
    .ana_data       (ana_term_data),
    .ana_first      (ana_term_first),
    .ana_negate     (ana_term_negate),
    .ana_last       (ana_term_last),
    .ana_index      (ana_term_index),
    .ana_sample     (ana_term_sample),
    .ana_coef       (ana_term_coef),
    .syn_en         (syn_term_en),
    .syn_data       (syn_term_data),
    .syn_first      (syn_term_first),
    .syn_negate     (syn_term_negate),
    .syn_last       (syn_term_last),
    .syn_sample     (syn_term_sample),
    .syn_coef       (syn_term_coef),
    .sum_next       (sum_next),
    .sum_next_index (sum_next_index),
    .sum_re         (sum_re),
    .sum_im         (sum_im),
    .syn_done       (syn_done),
    .syn_re         (syn_re),
    .syn_im         (syn_im)
  );

  mem_2p256x32 u_mem_syn (
    .clk        (clk),
    .rst_n      (chan_rst_n),
    .test_mode  (test_mode),
    .clear      (clearing),
    .clear_addr (clear_addr),
    .a_men      (syn_a_en),
    .a_wen      (syn_a_wr),
    .a_ren      (syn_a_en & ~syn_a_wr),
    .a_addr     (syn_a_addr),
    .a_din      (syn_a_wdata),
    .a_dout     (syn_a_rdata),
    .b_men      (syn_rd_en),
    .b_wen      (1'b0),
    .b_ren      (syn_rd_en),
    .b_addr     (syn_rd_addr),
    .b_din      (32'd0),
    .b_dout     (syn_rd_data)
  );

  chan_odly u_odly (
    .clk       (clk),
    .rst_n     (chan_rst_n),
    .scan_en   (scan_en),
    .clear     (hold),
    .run       (run),
    .phase     (phase),
    .block     (syn_block),
    .inv_valid (rot_inv_valid),
    .inv_index (rot_index),
    .inv_re    (rot_inv_re),
    .inv_im    (rot_inv_im),
    .z_valid   (z_valid),
    .z_re      (z_re),
    .z_im      (z_im),
    .mem_en    (syn_a_en),
    .mem_wr    (syn_a_wr),
    .mem_addr  (syn_a_addr),
    .mem_wdata (syn_a_wdata),
    .mem_rdata (syn_a_rdata),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // STATUS
  reg sat_q;

  always @(posedge clk or negedge chan_rst_n) begin
    if (!chan_rst_n)
      sat_q <= 1'b0;
    else
      sat_q <= fft_sat | rot_sat | z_sat | nlms_sat;
  end

  assign sts_sat = sat_q;

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = 4'b0000;

  // PROTOCOL CHECKS
  // The clock gates, held inputs and memory turns of the partition rest on
  // the top's frame and sample protocol, so every rule they need is checked
  // here at the ports. The checks wait for a first reset, because a random
  // power-up state reaches the partition before the reset does.
  reg reset_seen = 1'b0;
  reg test_mode_q;                 // test_mode at the previous edge

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_seen <= 1'b1;
    else
      reset_seen <= reset_seen;

  always @(posedge clk)
    test_mode_q <= test_mode;

  wire        running = run && !hold;
  wire        slot_end = (phase % 7'd12) == 7'd11;
  wire [22:0] controls = {adapt, tap_clr, cfg_en, cfg_mu, cfg_delta};
  wire [22:0] frame_controls = {frm_adapt, frm_tap_clr, frm_en, frm_mu, frm_delta};

  always @(posedge clk) begin
    if (reset_seen && rst_n && !test_mode) begin
      assert (!frm_start || smp_acc) else $error("imc_chan: frm_start without smp_acc");
      assert (!smp_zero || smp_acc) else $error("imc_chan: smp_zero without smp_acc");
      assert (!(clr && (smp_acc || smp_zero || frm_start))) else $error("imc_chan: sample strobe together with clr");
      assert (!frm_start || (sts_ready && !hold)) else $error("imc_chan: frm_start while the partition clears");
      assert (!scan_en) else $error("imc_chan: scan_en without test_mode");
      if (running) begin
        assert (!frm_start || phase == 7'd95) else $error("imc_chan: frm_start at the end of phase %0d", phase);
        assert (!smp_acc || slot_end) else $error("imc_chan: smp_acc at the end of phase %0d, off the slot grid", phase);
        assert (smp_acc || clr || !slot_end) else $error("imc_chan: no smp_acc at the end of phase %0d", phase);
        if (!clr && phase <= 7'd93)
          assert (controls === frame_controls) else $error("imc_chan: per-frame controls changed, seen at the end of phase %0d (%h for %h)", phase, controls, frame_controls);
      end else begin
        assert (!smp_acc || frm_start) else $error("imc_chan: smp_acc without frm_start while the partition does not run");
      end
    end
    if (reset_seen && test_mode_q != test_mode)
      assert (!rst_n) else $error("imc_chan: test_mode changed while rst_n is high");
  end

endmodule
