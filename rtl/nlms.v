// Complex NLMS canceller of the eight positive subbands, one 12-cycle slot each.
module nlms #(
  parameter NLMS_LANES = 1
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             clr,
  input             run,
  input      [6:0]  phase,
  input             frm_adapt,
  input             frm_tap_clr,
  input             frm_en,
  input      [3:0]  frm_mu,
  input      [15:0] frm_delta,
  input             fft_valid,
  input      [2:0]  fft_k,
  input      [15:0] fft_d_i,
  input      [15:0] fft_d_q,
  input      [15:0] fft_r_i,
  input      [15:0] fft_r_q,
  output reg        e_valid,
  output reg [2:0]  e_k,
  output reg [15:0] e_i,
  output reg [15:0] e_q,
  output reg        sat,
  output reg        ref_a_men,
  output reg        ref_a_wen,
  output reg        ref_a_ren,
  output reg [7:0]  ref_a_addr,
  output     [31:0] ref_a_din,
  input      [31:0] ref_a_dout,
  output reg        ref_b_men,
  output reg        ref_b_wen,
  output reg        ref_b_ren,
  output reg [7:0]  ref_b_addr,
  output     [31:0] ref_b_din,
  input      [31:0] ref_b_dout,
  output reg        tap_a_men,
  output reg        tap_a_wen,
  output reg        tap_a_ren,
  output reg [7:0]  tap_a_addr,
  output reg [31:0] tap_a_din,
  input      [31:0] tap_a_dout,
  output reg        tap_b_men,
  output reg        tap_b_wen,
  output reg        tap_b_ren,
  output reg [7:0]  tap_b_addr,
  output reg [31:0] tap_b_din,
  input      [31:0] tap_b_dout
);

  // SIZES
  localparam LANES = NLMS_LANES;
  localparam TAPS = 4 * LANES;
  localparam TAP_W = 16;
  localparam FRAC = TAP_W - 2;
  localparam A_W = 24;              // tap or normalized error
  localparam PROD_W = A_W + 16;
  localparam ACC_W = 34 + LANES;
  localparam T_W = TAP_W + 3;       // update term before its last rounding bit
  localparam PRE = 7;               // left shift that covers the lowest step exponent
  localparam P_W = 35;
  localparam E_BUDGET = 4;          // cycles from the last filter product to the normalized error
  localparam [2:0] POS_MASK = (LANES == 1) ? 3'd3 : 3'd7;
  localparam [3:0] GROUPS = (LANES == 1) ? 4'd2 : 4'd4;

  localparam [1:0] OP_NONE = 2'd0;
  localparam [1:0] OP_FIL = 2'd1;
  localparam [1:0] OP_NE = 2'd2;
  localparam [1:0] OP_UPD = 2'd3;

  // SCHEDULE OF THE NEXT CYCLE
  // Every register below is loaded for the cycle that follows, so the decode
  // looks one phase ahead. Before lock the next cycle can only be phase 0.
  wire [6:0] phase_next = (!run || phase == 7'd95) ? 7'd0 : phase + 7'd1;
  reg  [2:0] slot_n;

  always @* begin
    if (phase_next >= 7'd84)
      slot_n = 3'd7;
    else if (phase_next >= 7'd72)
      slot_n = 3'd6;
    else if (phase_next >= 7'd60)
      slot_n = 3'd5;
    else if (phase_next >= 7'd48)
      slot_n = 3'd4;
    else if (phase_next >= 7'd36)
      slot_n = 3'd3;
    else if (phase_next >= 7'd24)
      slot_n = 3'd2;
    else if (phase_next >= 7'd12)
      slot_n = 3'd1;
    else
      slot_n = 3'd0;
  end

  wire [6:0] slot_base = {1'b0, slot_n, 3'b000} + {2'b00, slot_n, 2'b00};
  wire [6:0] cyc_wide = phase_next - slot_base;
  wire [3:0] cyc_n = cyc_wide[3:0];
  wire [2:0] slot_p = slot_n + 3'd1;               // slot being prefetched
  wire       set_p = slot_p[0];

  wire fil_n = cyc_n < 4'd4;
  wire upd_n = cyc_n >= 4'd8;
  wire sq_n = cyc_n >= 4'd6 && cyc_n < 4'd10;
  wire rcp_n = cyc_n == 4'd0;
  wire rd_n = cyc_n >= 4'd4 && cyc_n < 4'd4 + GROUPS;
  wire fft_wr_n = phase_next[6:3] == 4'b1010;
  wire [1:0] j_n = cyc_n[1:0];

  // The desired sample of slot 0 is written in phase 80, after slot 6 has
  // prefetched, so with two lanes its read moves from cycle 3 to cycle 8.
  wire d_rd_n = (LANES == 1) ? (cyc_n == 4'd6) :
                (slot_n == 3'd7) ? (cyc_n == 4'd8) : (cyc_n == 4'd3);

  // DELAY-LINE POSITION
  // Block f - 1 arrives in frame f and is written at position head - 1. The
  // slots of frame f read block f - 2, and slot 7 prefetches block f - 1.
  reg [2:0] head;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head <= 3'd0;
    else if (clr)
      head <= 3'd0;
    else if (run && phase == 7'd95)
      head <= head + 3'd1;
  end

  wire [2:0] newest = head - 3'd2 + {2'b00, slot_n == 3'd7};
  wire [2:0] index_a = (LANES == 1) ? {j_n, 1'b0} : {1'b0, j_n};
  wire [2:0] index_b = (LANES == 1) ? {j_n, 1'b1} : {1'b1, j_n};
  wire [2:0] pos_a = (newest - index_a) & POS_MASK;
  wire [2:0] pos_b = (newest - index_b) & POS_MASK;
  wire [2:0] pos_w = (head - 3'd1) & POS_MASK;

  // REFERENCE MEMORY PORTS
  // FFT results go straight from the FFT's output registers to DIN.
  assign ref_a_din = {fft_d_q, fft_d_i};
  assign ref_b_din = {fft_r_q, fft_r_i};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_a_men <= 1'b0;
      ref_a_wen <= 1'b0;
      ref_a_ren <= 1'b0;
      ref_a_addr <= 8'd0;
      ref_b_men <= 1'b0;
      ref_b_wen <= 1'b0;
      ref_b_ren <= 1'b0;
      ref_b_addr <= 8'd0;
    end else if (clr || !run) begin
      ref_a_men <= 1'b0;
      ref_a_wen <= 1'b0;
      ref_a_ren <= 1'b0;
      ref_a_addr <= 8'd0;
      ref_b_men <= 1'b0;
      ref_b_wen <= 1'b0;
      ref_b_ren <= 1'b0;
      ref_b_addr <= 8'd0;
    end else begin
      ref_a_men <= fft_wr_n || rd_n || d_rd_n;
      ref_a_wen <= fft_wr_n;
      ref_a_ren <= rd_n || d_rd_n;
      if (fft_wr_n)
        ref_a_addr <= {5'b01000, phase_next[2:0]};
      else if (d_rd_n)
        ref_a_addr <= {5'b01000, slot_p};
      else
        ref_a_addr <= {2'b00, slot_p, pos_a};
      ref_b_men <= fft_wr_n || rd_n;
      ref_b_wen <= fft_wr_n;
      ref_b_ren <= rd_n;
      if (fft_wr_n)
        ref_b_addr <= {2'b00, phase_next[2:0], pos_w};
      else
        ref_b_addr <= {2'b00, slot_p, pos_b};
    end
  end

  // PREFETCH LANDING CONTROL
  // A read on the pins in cycle c lands at the end of cycle c + 1.
  reg [3:0] read_group;
  reg       read_d;
  reg       read_set;
  reg [3:0] land_group;
  reg       land_d;
  reg       land_set;
  reg [1:0] set_ok;                // set has been filled since the clear

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_group <= 4'd0;
      read_d <= 1'b0;
      read_set <= 1'b0;
      land_group <= 4'd0;
      land_d <= 1'b0;
      land_set <= 1'b0;
      set_ok <= 2'b00;
    end else if (clr) begin
      read_group <= 4'd0;
      read_d <= 1'b0;
      read_set <= 1'b0;
      land_group <= 4'd0;
      land_d <= 1'b0;
      land_set <= 1'b0;
      set_ok <= 2'b00;
    end else begin
      read_group <= (run && rd_n) ? (4'd1 << j_n) : 4'd0;
      read_d <= run && d_rd_n;
      read_set <= set_p;
      land_group <= read_group;
      land_d <= read_d;
      land_set <= read_set;
      if (land_group[0])
        set_ok[land_set] <= 1'b1;
    end
  end

  // PREFETCH REGISTER SETS
  // Each group is a gated register loaded straight from DOUT. A clear leaves
  // them as they are, and set_ok makes a set read as zero until it is filled.
  wire [16*2*TAPS-1:0]    smp_re_all;
  wire [16*2*TAPS-1:0]    smp_im_all;
  wire [TAP_W*2*TAPS-1:0] tap_re_all;
  wire [TAP_W*2*TAPS-1:0] tap_im_all;
  wire [32*2-1:0]         d_all;

  genvar set, group, lane;
  generate
    for (set = 0; set < 2; set = set + 1) begin : g_set
      wire d_clk;

      cg u_cg_d (.clk(clk), .en(land_d && land_set == set), .te(scan_en), .gclk(d_clk));

      reg [31:0] d_word;

      always @(posedge d_clk or negedge rst_n) begin
        if (!rst_n)
          d_word <= 32'd0;
        else
          d_word <= ref_a_dout;
      end

      assign d_all[32*set +: 32] = d_word;

      for (group = 0; group < GROUPS; group = group + 1) begin : g_group
        localparam LOW = (LANES == 1) ? 2 * group : group;
        localparam HIGH = (LANES == 1) ? 2 * group + 1 : group + 4;
        wire land_clk;

        cg u_cg_land (.clk(clk), .en(land_group[group] && land_set == set), .te(scan_en), .gclk(land_clk));

        reg [31:0] tap_low;
        reg [31:0] tap_high;
        reg [31:0] smp_low;
        reg [31:0] smp_high;

        always @(posedge land_clk or negedge rst_n) begin
          if (!rst_n) begin
            tap_low <= 32'd0;
            tap_high <= 32'd0;
            smp_low <= 32'd0;
            smp_high <= 32'd0;
          end else begin
            tap_low <= tap_a_dout;
            tap_high <= tap_b_dout;
            smp_low <= ref_a_dout;
            smp_high <= ref_b_dout;
          end
        end

        assign tap_re_all[TAP_W*(set*TAPS+LOW) +: TAP_W] = tap_low[15:0];
        assign tap_im_all[TAP_W*(set*TAPS+LOW) +: TAP_W] = tap_low[31:16];
        assign tap_re_all[TAP_W*(set*TAPS+HIGH) +: TAP_W] = tap_high[15:0];
        assign tap_im_all[TAP_W*(set*TAPS+HIGH) +: TAP_W] = tap_high[31:16];
        assign smp_re_all[16*(set*TAPS+LOW) +: 16] = smp_low[15:0];
        assign smp_im_all[16*(set*TAPS+LOW) +: 16] = smp_low[31:16];
        assign smp_re_all[16*(set*TAPS+HIGH) +: 16] = smp_high[15:0];
        assign smp_im_all[16*(set*TAPS+HIGH) +: 16] = smp_high[31:16];
      end
    end
  endgenerate

  // RECIPROCAL
  // Formed in cycles 0 to 2 of the slot itself, because slot 0 must use the
  // delta of its own frame, which is known from phase 0 only.
  reg  [P_W-1:0] power;
  reg            recip_go;
  wire [7:0]     recip_r;
  wire [5:0]     recip_m;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      recip_go <= 1'b0;
    else if (clr)
      recip_go <= 1'b0;
    else
      recip_go <= rcp_n;
  end

  nlms_recip #(
    .P_W (P_W)
  ) u_recip (
    .clk   (clk),
    .rst_n (rst_n),
    .clr   (clr),
    .start (recip_go && run),
    .power (power),
    .delta (frm_delta),
    .r     (recip_r),
    .m     (recip_m)
  );

  // OPERAND SELECTION
  reg  [1:0]  op_kind;
  reg  [1:0]  op_tap;
  reg         op_set;
  reg  [2:0]  op_slot;
  reg         op_upd_en;
  reg         op_wzero;
  reg         op_wr;
  reg  [A_W*LANES-1:0] op_a_re;
  reg  [A_W*LANES-1:0] op_a_im;
  reg  [16*LANES-1:0]  op_b_re;
  reg  [16*LANES-1:0]  op_b_im;

  reg  [1:0]  mul_kind;
  reg  [1:0]  mul_tap;
  reg         mul_set;
  reg  [2:0]  mul_slot;
  reg         mul_upd_en;
  reg         mul_wzero;
  reg         mul_wr;
  reg  [PROD_W*LANES-1:0] pp0;
  reg  [PROD_W*LANES-1:0] pp1;
  reg  [PROD_W*LANES-1:0] pp2;
  reg  [PROD_W*LANES-1:0] pp3;

  reg  [ACC_W-1:0] acc_re;
  reg  [ACC_W-1:0] acc_im;
  reg              acc_done;
  reg  [2:0]       acc_slot;

  // error of the finished sum
  wire [ACC_W-1:0] half = {{(ACC_W-FRAC){1'b0}}, 1'b1, {(FRAC-1){1'b0}}};
  wire [ACC_W-1:0] round_re = acc_re + half;
  wire [ACC_W-1:0] round_im = acc_im + half;
  wire [ACC_W-FRAC-1:0] wide_re = round_re[ACC_W-1:FRAC];
  wire [ACC_W-FRAC-1:0] wide_im = round_im[ACC_W-1:FRAC];
  wire high_re = !wide_re[ACC_W-FRAC-1] && (wide_re[ACC_W-FRAC-2:15] != 0);
  wire low_re = wide_re[ACC_W-FRAC-1] && (wide_re[ACC_W-FRAC-2:15] != {(ACC_W-FRAC-16){1'b1}});
  wire high_im = !wide_im[ACC_W-FRAC-1] && (wide_im[ACC_W-FRAC-2:15] != 0);
  wire low_im = wide_im[ACC_W-FRAC-1] && (wide_im[ACC_W-FRAC-2:15] != {(ACC_W-FRAC-16){1'b1}});
  wire [15:0] err_re = high_re ? 16'h7fff : low_re ? 16'h8000 : wide_re[15:0];
  wire [15:0] err_im = high_im ? 16'h7fff : low_im ? 16'h8000 : wide_im[15:0];
  wire        err_sat = high_re || low_re || high_im || low_im;

  wire op_load = acc_done || fil_n || upd_n || (op_kind != OP_NONE) || clr;
  wire op_clk;

  cg u_cg_op (.clk(clk), .en(op_load), .te(scan_en), .gclk(op_clk));

  always @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_kind <= OP_NONE;
      op_tap <= 2'd0;
      op_set <= 1'b0;
      op_slot <= 3'd0;
      op_upd_en <= 1'b0;
      op_wzero <= 1'b0;
      op_wr <= 1'b0;
    end else if (clr) begin
      op_kind <= OP_NONE;
      op_tap <= 2'd0;
      op_set <= 1'b0;
      op_slot <= 3'd0;
      op_upd_en <= 1'b0;
      op_wzero <= 1'b0;
      op_wr <= 1'b0;
    end else if (acc_done) begin
      op_kind <= OP_NE;
      op_tap <= 2'd0;
    end else begin
      op_kind <= fil_n ? OP_FIL : upd_n ? OP_UPD : OP_NONE;
      op_tap <= j_n;
      op_set <= slot_n[0];
      op_slot <= slot_n;
      op_upd_en <= frm_en && frm_adapt;
      op_wzero <= frm_tap_clr || !set_ok[slot_n[0]];
      op_wr <= (frm_en && frm_adapt) || frm_tap_clr;
    end
  end

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_op
      wire [31:0] sel = TAPS * slot_n[0] + 4 * lane + {30'd0, j_n};
      wire [TAP_W-1:0] w_re = tap_re_all[TAP_W*sel +: TAP_W];
      wire [TAP_W-1:0] w_im = tap_im_all[TAP_W*sel +: TAP_W];

      always @(posedge op_clk or negedge rst_n) begin
        if (!rst_n) begin
          op_a_re[A_W*lane +: A_W] <= {A_W{1'b0}};
          op_a_im[A_W*lane +: A_W] <= {A_W{1'b0}};
          op_b_re[16*lane +: 16] <= 16'd0;
          op_b_im[16*lane +: 16] <= 16'd0;
        end else if (clr) begin
          op_a_re[A_W*lane +: A_W] <= {A_W{1'b0}};
          op_a_im[A_W*lane +: A_W] <= {A_W{1'b0}};
          op_b_re[16*lane +: 16] <= 16'd0;
          op_b_im[16*lane +: 16] <= 16'd0;
        end else if (acc_done) begin
          op_a_re[A_W*lane +: A_W] <= {{(A_W-8){1'b0}}, recip_r};
          op_a_im[A_W*lane +: A_W] <= {A_W{1'b0}};
          op_b_re[16*lane +: 16] <= err_re;
          op_b_im[16*lane +: 16] <= err_im;
        end else begin
          if (fil_n) begin
            op_a_re[A_W*lane +: A_W] <= {{(A_W-TAP_W){w_re[TAP_W-1]}}, w_re};
            op_a_im[A_W*lane +: A_W] <= {{(A_W-TAP_W){w_im[TAP_W-1]}}, w_im};
          end else if (cyc_n == 4'd8) begin
            op_a_re[A_W*lane +: A_W] <= pp0[A_W-1:0];
            op_a_im[A_W*lane +: A_W] <= pp3[A_W-1:0];
          end
          op_b_re[16*lane +: 16] <= smp_re_all[16*sel +: 16];
          op_b_im[16*lane +: 16] <= smp_im_all[16*sel +: 16];
        end
      end
    end
  endgenerate

  // MAC LANES
  // Four real products a lane. The filter takes w conj(s), the normalized
  // error e r, and the update ne s.
  wire mul_load = (op_kind != OP_NONE) || (mul_kind != OP_NONE) || clr;
  wire mul_clk;

  cg u_cg_mul (.clk(clk), .en(mul_load), .te(scan_en), .gclk(mul_clk));

  always @(posedge mul_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_kind <= OP_NONE;
      mul_tap <= 2'd0;
      mul_set <= 1'b0;
      mul_slot <= 3'd0;
      mul_upd_en <= 1'b0;
      mul_wzero <= 1'b0;
      mul_wr <= 1'b0;
    end else if (clr) begin
      mul_kind <= OP_NONE;
      mul_tap <= 2'd0;
      mul_set <= 1'b0;
      mul_slot <= 3'd0;
      mul_upd_en <= 1'b0;
      mul_wzero <= 1'b0;
      mul_wr <= 1'b0;
    end else begin
      mul_kind <= run ? op_kind : OP_NONE;
      mul_tap <= op_tap;
      mul_set <= op_set;
      mul_slot <= op_slot;
      mul_upd_en <= op_upd_en;
      mul_wzero <= op_wzero;
      mul_wr <= op_wr;
    end
  end

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_mul
      wire signed [A_W-1:0] a_re = op_a_re[A_W*lane +: A_W];
      wire signed [A_W-1:0] a_im = op_a_im[A_W*lane +: A_W];
      wire signed [15:0]    b_re = op_b_re[16*lane +: 16];
      wire signed [15:0]    b_im = op_b_im[16*lane +: 16];

      always @(posedge mul_clk or negedge rst_n) begin
        if (!rst_n) begin
          pp0[PROD_W*lane +: PROD_W] <= {PROD_W{1'b0}};
          pp1[PROD_W*lane +: PROD_W] <= {PROD_W{1'b0}};
          pp2[PROD_W*lane +: PROD_W] <= {PROD_W{1'b0}};
          pp3[PROD_W*lane +: PROD_W] <= {PROD_W{1'b0}};
        end else if (clr) begin
          pp0[PROD_W*lane +: PROD_W] <= {PROD_W{1'b0}};
          pp1[PROD_W*lane +: PROD_W] <= {PROD_W{1'b0}};
          pp2[PROD_W*lane +: PROD_W] <= {PROD_W{1'b0}};
          pp3[PROD_W*lane +: PROD_W] <= {PROD_W{1'b0}};
        end else if (op_kind != OP_NONE) begin
          pp0[PROD_W*lane +: PROD_W] <= a_re * b_re;
          pp1[PROD_W*lane +: PROD_W] <= a_im * b_im;
          pp2[PROD_W*lane +: PROD_W] <= a_im * b_re;
          pp3[PROD_W*lane +: PROD_W] <= a_re * b_im;
        end
      end
    end
  endgenerate

  // FILTER SUM AND ERROR
  // The sum starts from d, scaled to the tap fraction, and takes off one
  // product a cycle. A cleared or disabled frame, or a set not yet filled,
  // adds no products, so e is d exactly.
  wire [ACC_W*LANES-1:0] lane_re;
  wire [ACC_W*LANES-1:0] lane_im;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_fil
      wire [ACC_W-1:0] p0;
      wire [ACC_W-1:0] p1;
      wire [ACC_W-1:0] p2;
      wire [ACC_W-1:0] p3;

      if (ACC_W > PROD_W) begin : g_extend
        assign p0 = {{(ACC_W-PROD_W){pp0[PROD_W*lane+PROD_W-1]}}, pp0[PROD_W*lane +: PROD_W]};
        assign p1 = {{(ACC_W-PROD_W){pp1[PROD_W*lane+PROD_W-1]}}, pp1[PROD_W*lane +: PROD_W]};
        assign p2 = {{(ACC_W-PROD_W){pp2[PROD_W*lane+PROD_W-1]}}, pp2[PROD_W*lane +: PROD_W]};
        assign p3 = {{(ACC_W-PROD_W){pp3[PROD_W*lane+PROD_W-1]}}, pp3[PROD_W*lane +: PROD_W]};
      end else begin : g_narrow
        // 16-bit taps keep every filter product within ACC_W bits
        assign p0 = pp0[PROD_W*lane +: ACC_W];
        assign p1 = pp1[PROD_W*lane +: ACC_W];
        assign p2 = pp2[PROD_W*lane +: ACC_W];
        assign p3 = pp3[PROD_W*lane +: ACC_W];
      end

      assign lane_re[ACC_W*lane +: ACC_W] = p0 + p1;
      assign lane_im[ACC_W*lane +: ACC_W] = p2 - p3;
    end
  endgenerate

  reg [ACC_W-1:0] prod_re;
  reg [ACC_W-1:0] prod_im;
  integer sum_lane;

  always @* begin
    prod_re = {ACC_W{1'b0}};
    prod_im = {ACC_W{1'b0}};
    for (sum_lane = 0; sum_lane < LANES; sum_lane = sum_lane + 1) begin
      prod_re = prod_re + lane_re[ACC_W*sum_lane +: ACC_W];
      prod_im = prod_im + lane_im[ACC_W*sum_lane +: ACC_W];
    end
  end

  wire        filled = set_ok[mul_set];
  wire        skip = frm_tap_clr || !frm_en || !filled;
  wire [31:0] d_word = filled ? d_all[32*mul_set +: 32] : 32'd0;
  wire [ACC_W-1:0] d_re = {{(ACC_W-16-FRAC){d_word[15]}}, d_word[15:0], {FRAC{1'b0}}};
  wire [ACC_W-1:0] d_im = {{(ACC_W-16-FRAC){d_word[31]}}, d_word[31:16], {FRAC{1'b0}}};
  wire [ACC_W-1:0] base_re = (mul_tap == 2'd0) ? d_re : acc_re;
  wire [ACC_W-1:0] base_im = (mul_tap == 2'd0) ? d_im : acc_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= {ACC_W{1'b0}};
      acc_im <= {ACC_W{1'b0}};
      acc_done <= 1'b0;
      acc_slot <= 3'd0;
    end else if (clr) begin
      acc_re <= {ACC_W{1'b0}};
      acc_im <= {ACC_W{1'b0}};
      acc_done <= 1'b0;
      acc_slot <= 3'd0;
    end else begin
      acc_done <= mul_kind == OP_FIL && mul_tap == 2'd3;
      if (mul_kind == OP_FIL) begin
        acc_re <= skip ? base_re : base_re - prod_re;
        acc_im <= skip ? base_im : base_im - prod_im;
        acc_slot <= mul_slot;
      end
    end
  end

  // ERROR OUTPUT AND STEP EXPONENT
  // The normalized error is held as the product e r and the step exponent
  // sh = m + 8 + mu - FRAC. The shifter takes sh + PRE - 1, which is m + mu.
  reg [5:0] shift;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_k <= 3'd0;
      e_i <= 16'd0;
      e_q <= 16'd0;
      shift <= 6'd0;
    end else if (clr) begin
      e_valid <= 1'b0;
      e_k <= 3'd0;
      e_i <= 16'd0;
      e_q <= 16'd0;
      shift <= 6'd0;
    end else begin
      e_valid <= acc_done;
      if (acc_done) begin
        e_k <= acc_slot;
        e_i <= err_re;
        e_q <= err_im;
        shift <= recip_m + {2'b00, frm_mu};
      end
    end
  end

  // TAP UPDATE
  // The update term is rounded as the model does, (v 2^(1 - s) + 1) / 2 with
  // floor division, so one right shift serves every step size. The term is
  // clamped to T_W bits first, which is far enough past the tap range that
  // the saturation still comes out right.
  reg              sft_valid;
  reg  [1:0]       sft_tap;
  reg              sft_set;
  reg  [2:0]       sft_slot;
  reg              sft_upd_en;
  reg              sft_wzero;
  reg              sft_wr;
  reg  [T_W*LANES-1:0] term_re;
  reg  [T_W*LANES-1:0] term_im;
  wire sft_load = (mul_kind == OP_UPD) || sft_valid || clr;
  wire sft_clk;

  cg u_cg_sft (.clk(clk), .en(sft_load), .te(scan_en), .gclk(sft_clk));

  always @(posedge sft_clk or negedge rst_n) begin
    if (!rst_n) begin
      sft_valid <= 1'b0;
      sft_tap <= 2'd0;
      sft_set <= 1'b0;
      sft_slot <= 3'd0;
      sft_upd_en <= 1'b0;
      sft_wzero <= 1'b0;
      sft_wr <= 1'b0;
    end else if (clr) begin
      sft_valid <= 1'b0;
      sft_tap <= 2'd0;
      sft_set <= 1'b0;
      sft_slot <= 3'd0;
      sft_upd_en <= 1'b0;
      sft_wzero <= 1'b0;
      sft_wr <= 1'b0;
    end else begin
      sft_valid <= mul_kind == OP_UPD;
      sft_tap <= mul_tap;
      sft_set <= mul_set;
      sft_slot <= mul_slot;
      sft_upd_en <= mul_upd_en;
      sft_wzero <= mul_wzero;
      sft_wr <= mul_wr;
    end
  end

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_sft
      wire signed [PROD_W:0] v_re = $signed(pp0[PROD_W*lane +: PROD_W]) - $signed(pp1[PROD_W*lane +: PROD_W]);
      wire signed [PROD_W:0] v_im = $signed(pp3[PROD_W*lane +: PROD_W]) + $signed(pp2[PROD_W*lane +: PROD_W]);
      wire signed [PROD_W+PRE:0] x_re = {v_re, {PRE{1'b0}}};
      wire signed [PROD_W+PRE:0] x_im = {v_im, {PRE{1'b0}}};
      wire signed [PROD_W+PRE:0] y_re = x_re >>> shift;
      wire signed [PROD_W+PRE:0] y_im = x_im >>> shift;
      wire over_re = !y_re[PROD_W+PRE] && (y_re[PROD_W+PRE-1:T_W-1] != 0);
      wire under_re = y_re[PROD_W+PRE] && (y_re[PROD_W+PRE-1:T_W-1] != {(PROD_W+PRE-T_W+1){1'b1}});
      wire over_im = !y_im[PROD_W+PRE] && (y_im[PROD_W+PRE-1:T_W-1] != 0);
      wire under_im = y_im[PROD_W+PRE] && (y_im[PROD_W+PRE-1:T_W-1] != {(PROD_W+PRE-T_W+1){1'b1}});

      always @(posedge sft_clk or negedge rst_n) begin
        if (!rst_n) begin
          term_re[T_W*lane +: T_W] <= {T_W{1'b0}};
          term_im[T_W*lane +: T_W] <= {T_W{1'b0}};
        end else if (clr) begin
          term_re[T_W*lane +: T_W] <= {T_W{1'b0}};
          term_im[T_W*lane +: T_W] <= {T_W{1'b0}};
        end else if (mul_kind == OP_UPD) begin
          term_re[T_W*lane +: T_W] <= over_re ? {1'b0, {(T_W-1){1'b1}}} : under_re ? {1'b1, {(T_W-1){1'b0}}} : y_re[T_W-1:0];
          term_im[T_W*lane +: T_W] <= over_im ? {1'b0, {(T_W-1){1'b1}}} : under_im ? {1'b1, {(T_W-1){1'b0}}} : y_im[T_W-1:0];
        end
      end
    end
  endgenerate

  // new tap = sat((2 w + t + 1) / 2)
  wire [TAP_W*LANES-1:0] new_re;
  wire [TAP_W*LANES-1:0] new_im;
  wire [LANES-1:0]       new_sat;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_rnd
      wire [31:0] sel = TAPS * sft_set + 4 * lane + {30'd0, sft_tap};
      wire [TAP_W-1:0] w_re = sft_wzero ? {TAP_W{1'b0}} : tap_re_all[TAP_W*sel +: TAP_W];
      wire [TAP_W-1:0] w_im = sft_wzero ? {TAP_W{1'b0}} : tap_im_all[TAP_W*sel +: TAP_W];
      wire [T_W-1:0]   t_re = sft_upd_en ? term_re[T_W*lane +: T_W] : {T_W{1'b0}};
      wire [T_W-1:0]   t_im = sft_upd_en ? term_im[T_W*lane +: T_W] : {T_W{1'b0}};
      wire [T_W:0]     s_re = {{3{w_re[TAP_W-1]}}, w_re, 1'b1} + {t_re[T_W-1], t_re};
      wire [T_W:0]     s_im = {{3{w_im[TAP_W-1]}}, w_im, 1'b1} + {t_im[T_W-1], t_im};
      wire [T_W-1:0]   h_re = s_re[T_W:1];
      wire [T_W-1:0]   h_im = s_im[T_W:1];
      wire hi_re = !h_re[T_W-1] && (h_re[T_W-2:TAP_W-1] != 0);
      wire lo_re = h_re[T_W-1] && (h_re[T_W-2:TAP_W-1] != {(T_W-TAP_W){1'b1}});
      wire hi_im = !h_im[T_W-1] && (h_im[T_W-2:TAP_W-1] != 0);
      wire lo_im = h_im[T_W-1] && (h_im[T_W-2:TAP_W-1] != {(T_W-TAP_W){1'b1}});

      assign new_re[TAP_W*lane +: TAP_W] = hi_re ? {1'b0, {(TAP_W-1){1'b1}}} : lo_re ? {1'b1, {(TAP_W-1){1'b0}}} : h_re[TAP_W-1:0];
      assign new_im[TAP_W*lane +: TAP_W] = hi_im ? {1'b0, {(TAP_W-1){1'b1}}} : lo_im ? {1'b1, {(TAP_W-1){1'b0}}} : h_im[TAP_W-1:0];
      assign new_sat[lane] = hi_re || lo_re || hi_im || lo_im;
    end
  endgenerate

  // TAP MEMORY PORTS
  // Reads prefetch from cycle 4, and the updated taps are written in cycles
  // 11 to 14, so the two never meet on a port. With one lane every write
  // goes to port A.
  wire       wr_go = sft_valid && sft_wr;
  wire [31:0] wr_word_a = {new_im[15:0], new_re[15:0]};
  wire [31:0] wr_word_b = {new_im[TAP_W*LANES-1 -: 16], new_re[TAP_W*LANES-1 -: 16]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_a_men <= 1'b0;
      tap_a_wen <= 1'b0;
      tap_a_ren <= 1'b0;
      tap_a_addr <= 8'd0;
      tap_a_din <= 32'd0;
      tap_b_men <= 1'b0;
      tap_b_wen <= 1'b0;
      tap_b_ren <= 1'b0;
      tap_b_addr <= 8'd0;
      tap_b_din <= 32'd0;
    end else if (clr) begin
      tap_a_men <= 1'b0;
      tap_a_wen <= 1'b0;
      tap_a_ren <= 1'b0;
      tap_a_addr <= 8'd0;
      tap_a_din <= 32'd0;
      tap_b_men <= 1'b0;
      tap_b_wen <= 1'b0;
      tap_b_ren <= 1'b0;
      tap_b_addr <= 8'd0;
      tap_b_din <= 32'd0;
    end else begin
      tap_a_men <= wr_go || (run && rd_n);
      tap_a_wen <= wr_go;
      tap_a_ren <= !wr_go && run && rd_n;
      tap_a_addr <= wr_go ? {2'b00, sft_slot, 1'b0, sft_tap} : {2'b00, slot_p, index_a};
      tap_b_men <= (wr_go && LANES == 2) || (run && rd_n);
      tap_b_wen <= wr_go && LANES == 2;
      tap_b_ren <= !wr_go && run && rd_n;
      tap_b_addr <= wr_go ? {2'b00, sft_slot, 1'b1, sft_tap} : {2'b00, slot_p, index_b};
      if (wr_go) begin
        tap_a_din <= wr_word_a;
        tap_b_din <= wr_word_b;
      end
    end
  end

  // REFERENCE POWER
  // Two squarers a lane take one prefetched sample each in cycles 6 to 9.
  reg              sq_go;
  reg  [1:0]       sq_index;
  reg              sq_set;
  reg              sq_valid;
  reg              sq_first;
  reg  [32*LANES-1:0] square;
  wire sq_load = sq_go || clr;
  wire sq_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_go <= 1'b0;
      sq_index <= 2'd0;
      sq_set <= 1'b0;
    end else if (clr) begin
      sq_go <= 1'b0;
      sq_index <= 2'd0;
      sq_set <= 1'b0;
    end else begin
      sq_go <= run && sq_n;
      sq_index <= cyc_n[1:0] - 2'd2;
      sq_set <= set_p;
    end
  end

  cg u_cg_sq (.clk(clk), .en(sq_load), .te(scan_en), .gclk(sq_clk));

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_sq
      wire [31:0] sel = TAPS * sq_set + 4 * lane + {30'd0, sq_index};
      wire signed [15:0] s_re = smp_re_all[16*sel +: 16];
      wire signed [15:0] s_im = smp_im_all[16*sel +: 16];
      wire signed [31:0] sq_re = s_re * s_re;
      wire signed [31:0] sq_im = s_im * s_im;

      always @(posedge sq_clk or negedge rst_n) begin
        if (!rst_n)
          square[32*lane +: 32] <= 32'd0;
        else if (clr)
          square[32*lane +: 32] <= 32'd0;
        else
          square[32*lane +: 32] <= sq_re + sq_im;
      end
    end
  endgenerate

  reg [P_W-1:0] square_sum;
  integer sq_lane;

  always @* begin
    square_sum = {P_W{1'b0}};
    for (sq_lane = 0; sq_lane < LANES; sq_lane = sq_lane + 1)
      square_sum = square_sum + {{(P_W-32){1'b0}}, square[32*sq_lane +: 32]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_valid <= 1'b0;
      sq_first <= 1'b0;
      power <= {P_W{1'b0}};
    end else if (clr) begin
      sq_valid <= 1'b0;
      sq_first <= 1'b0;
      power <= {P_W{1'b0}};
    end else begin
      sq_valid <= sq_go;
      sq_first <= sq_index == 2'd0;
      if (sq_valid)
        power <= (sq_first ? {P_W{1'b0}} : power) + square_sum;
    end
  end

  // SATURATION
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sat <= 1'b0;
    else if (clr)
      sat <= 1'b0;
    else
      sat <= (acc_done && err_sat) || (sft_valid && sft_upd_en && (new_sat != 0));
  end

  // CHECKS
  // ne_wait counts the cycles since the cycle of the last filter product; the
  // normalized error must be in its register when the count reaches E_BUDGET.
  // The checks wait for a first reset, because a random power-up state
  // reaches the canceller before the reset does.
  reg [2:0] ne_wait;
  reg       reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_seen <= 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ne_wait <= 3'd0;
    else if (clr)
      ne_wait <= 3'd0;
    else if (run && op_kind == OP_FIL && op_tap == 2'd3)
      ne_wait <= 3'd1;
    else if (mul_kind == OP_NE)
      ne_wait <= 3'd0;
    else if (ne_wait != 3'd0)
      ne_wait <= ne_wait + 3'd1;
  end

  always @(posedge clk) begin
    if (reset_seen && run && !clr) begin
      if (ne_wait != 3'd0)
        assert (mul_kind == OP_NE || ne_wait < E_BUDGET) else $error("nlms: normalized error not ready %0d cycles after the last filter product", E_BUDGET);
      assert (fft_valid == (phase[6:3] == 4'b1010)) else $error("nlms: FFT result outside phases 80 to 87");
      if (fft_valid)
        assert (fft_k == phase[2:0]) else $error("nlms: FFT pair %0d in phase %0d", fft_k, phase);
    end
  end

endmodule
