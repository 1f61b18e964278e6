// Partition sequencer: frame phase, sample accept, per-frame controls and the memory clear.
module chan_seq (
  input             clk,
  input             rst_n,
  input             scan_en,
  input      [15:0] rx_i,
  input      [15:0] rx_q,
  input             rx_valid,
  input             smp_acc,
  input             smp_zero,
  input             frm_start,
  input             clr,
  input             adapt,
  input             tap_clr,
  input             cfg_en,
  input      [3:0]  cfg_mu,
  input      [15:0] cfg_delta,
  output            run,            // locked, phase is valid
  output reg [6:0]  phase,
  output reg [7:0]  write_ptr,      // sample count since the clear, mod 256
  output reg        clearing,
  output            hold,           // clear seen or running
  output reg [6:0]  clear_addr,
  output reg        ana_wr_en,
  output reg [7:0]  ana_wr_addr,
  output reg [31:0] ana_wr_data,
  output reg        frm_adapt,
  output reg        frm_tap_clr,
  output reg        frm_en,
  output reg [3:0]  frm_mu,
  output reg [15:0] frm_delta,
  output reg        sts_ready
);

  // INPUT REGISTERS
  reg [15:0] rx_i_s0;
  reg [15:0] rx_q_s0;
  reg        rx_valid_s0;
  reg [15:0] rx_i_s1;
  reg [15:0] rx_q_s1;
  reg        rx_valid_s1;
  reg [15:0] rx_i_s2;
  reg [15:0] rx_q_s2;
  reg        rx_valid_s2;
  reg        smp_acc_q;
  reg        smp_zero_q;
  reg        frm_start_q;
  reg        clr_q;
  reg        adapt_q;
  reg        tap_clr_q;
  reg        cfg_en_q;
  reg [3:0]  cfg_mu_q;
  reg [15:0] cfg_delta_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_s0 <= 1'b0;
      rx_valid_s1 <= 1'b0;
      rx_valid_s2 <= 1'b0;
      smp_acc_q <= 1'b0;
      smp_zero_q <= 1'b0;
      frm_start_q <= 1'b0;
      clr_q <= 1'b0;
    end else begin
      rx_valid_s0 <= rx_valid;
      rx_valid_s1 <= rx_valid_s0;
      rx_valid_s2 <= rx_valid_s1;
      smp_acc_q <= smp_acc;
      smp_zero_q <= smp_zero;
      frm_start_q <= frm_start;
      clr_q <= clr;
    end
  end

  // The first sample register loads only with rx_valid, since the next one
  // reads it only behind rx_valid_s0. The gate's enable comes straight from
  // the rx_valid pin, so its setup is met inside that pin's input budget.
  wire sample0_clk;

  cg u_cg_sample0 (.clk(clk), .en(rx_valid), .te(scan_en), .gclk(sample0_clk));

  always @(posedge sample0_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_i_s0 <= 16'd0;
      rx_q_s0 <= 16'd0;
    end else begin
      rx_i_s0 <= rx_i;
      rx_q_s0 <= rx_q;
    end
  end

  // The second and third sample registers move only with a valid sample, so
  // the third still holds the sample that came with rx_valid_s2.
  wire sample1_clk;
  wire sample2_clk;

  cg u_cg_sample1 (.clk(clk), .en(rx_valid_s0), .te(scan_en), .gclk(sample1_clk));
  cg u_cg_sample2 (.clk(clk), .en(rx_valid_s1), .te(scan_en), .gclk(sample2_clk));

  always @(posedge sample1_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_i_s1 <= 16'd0;
      rx_q_s1 <= 16'd0;
    end else begin
      rx_i_s1 <= rx_i_s0;
      rx_q_s1 <= rx_q_s0;
    end
  end

  always @(posedge sample2_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_i_s2 <= 16'd0;
      rx_q_s2 <= 16'd0;
    end else begin
      rx_i_s2 <= rx_i_s1;
      rx_q_s2 <= rx_q_s1;
    end
  end

  // MEMORY CLEAR
  // The clear runs from reset and restarts on every cycle in which clr is seen,
  // so a held clr keeps the partition in clear.
  wire clear_clk;

  cg u_cg_clear (.clk(clk), .en(clr_q || clearing), .te(scan_en), .gclk(clear_clk));

  always @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n)
      clear_addr <= 7'd0;
    else if (clr_q)
      clear_addr <= 7'd0;
    else
      clear_addr <= clear_addr + 7'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      sts_ready <= 1'b0;
    end else begin
      if (clr_q)
        clearing <= 1'b1;
      else if (clearing)
        clearing <= (clear_addr != 7'd127);
      sts_ready <= !clearing && !clr_q;
    end
  end

  assign hold = clearing | clr_q;

  // FRAME PHASE
  // frm_start is seen in phase 0, so the counter restarts at 1 behind it.
  reg run_q;

  assign run = run_q | frm_start_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      phase <= 7'd0;
    end else if (hold) begin
      run_q <= 1'b0;
      phase <= 7'd0;
    end else if (frm_start_q) begin
      run_q <= 1'b1;
      phase <= 7'd1;
    end else if (run_q) begin
      phase <= (phase == 7'd95) ? 7'd0 : phase + 7'd1;
    end
  end

  // SAMPLE ACCEPT
  wire accept = smp_acc_q && !hold;
  wire write_zero = smp_zero_q || !rx_valid_s2;
  wire write_clk;

  cg u_cg_write (.clk(clk), .en(hold || smp_acc_q), .te(scan_en), .gclk(write_clk));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ana_wr_en <= 1'b0;
    else
      ana_wr_en <= accept;
  end

  always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 8'd0;
      ana_wr_addr <= 8'd0;
      ana_wr_data <= 32'd0;
    end else if (hold) begin
      write_ptr <= 8'd0;
      ana_wr_addr <= 8'd0;
      ana_wr_data <= 32'd0;
    end else begin
      write_ptr <= write_ptr + 8'd1;
      ana_wr_addr <= write_ptr;
      ana_wr_data <= write_zero ? 32'd0 : {rx_q_s2, rx_i_s2};
    end
  end

  // PER-FRAME CONTROLS
  // The controls are taken from the pins in phase 94, or in any cycle before
  // lock or in a clear, since the frame registers load them one cycle later.
  wire control_clk;

  cg u_cg_control (.clk(clk), .en(hold || !run || phase == 7'd94), .te(scan_en), .gclk(control_clk));

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_q <= 1'b0;
      tap_clr_q <= 1'b0;
      cfg_en_q <= 1'b0;
      cfg_mu_q <= 4'd0;
      cfg_delta_q <= 16'd0;
    end else begin
      adapt_q <= adapt;
      tap_clr_q <= tap_clr;
      cfg_en_q <= cfg_en;
      cfg_mu_q <= cfg_mu;
      cfg_delta_q <= cfg_delta;
    end
  end

  // Loaded in phase 95, which ends at the edge where frm_start is captured, and
  // in every cycle before lock.
  wire frame_edge = !run || phase == 7'd95;
  wire frame_clk;

  cg u_cg_frame (.clk(clk), .en(frame_edge), .te(scan_en), .gclk(frame_clk));

  always @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_adapt <= 1'b0;
      frm_tap_clr <= 1'b0;
      frm_en <= 1'b0;
      frm_mu <= 4'd0;
      frm_delta <= 16'd0;
    end else begin
      frm_adapt <= adapt_q;
      frm_tap_clr <= tap_clr_q;
      frm_en <= cfg_en_q;
      frm_mu <= cfg_mu_q;
      frm_delta <= cfg_delta_q;
    end
  end

endmodule
