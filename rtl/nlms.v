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
  output            tap_a_men,
  output reg        tap_a_wen,
  output            tap_a_ren,
  output reg [7:0]  tap_a_addr,
  output reg [31:0] tap_a_din,
  input      [31:0] tap_a_dout,
  output            tap_b_men,
  output            tap_b_wen,
  output reg        tap_b_ren,
  output reg [7:0]  tap_b_addr,
  output     [31:0] tap_b_din,
  input      [31:0] tap_b_dout
);

  // SIZES
  localparam LANES = NLMS_LANES;
  localparam TAPS = 4 * LANES;
  localparam TAP_W = 16;
  localparam FRAC = TAP_W - 2;
  localparam A_W = 24;              // tap or normalized error
  localparam PROD_W = A_W + 16;     // one part of a lane result
  localparam ACC_W = 34 + LANES;
  localparam T_W = TAP_W + 3;       // update term before its last rounding bit
  localparam PRE = 7;               // left shift that covers the lowest step exponent
  localparam P_W = 35;
  localparam E_BUDGET = 4;          // cycles from the last filter product to the normalized error
  localparam [2:0] POS_MASK = (LANES == 1) ? 3'd3 : 3'd7;
  localparam [3:0] GROUPS = 4'd4;             // prefetch loads per sample set
  localparam TAP_SETS = (LANES == 1) ? 1 : 2;
  localparam [3:0] D_LATE = (LANES == 1) ? 4'd9 : 4'd8;
  localparam NE_SWAP = LANES == 2;  // normalized error with swapped operands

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

  // OPERAND PICK
  // With two lanes the operand select chooses among 16 taps and samples a
  // lane, too wide to follow the phase decode in the same cycle. Its set,
  // tap and kind are decoded a cycle ahead from phase_next instead. That
  // relies on the sequencer's rule that phase counts up by one while run is
  // set and is 0 after a clear or an unlocked cycle. An assertion below holds
  // the pick to the direct decode.
  wire       pick_set_n;
  wire [1:0] pick_j_n;
  wire       pick_fil_n;
  wire       pick_ne_n;

  function [6:0] slot_cycle;       // {slot, cycle} of a phase
    input [6:0] at;
    reg   [2:0] slot;
    reg   [6:0] base;
    begin
      if (at >= 7'd84)
        slot = 3'd7;
      else if (at >= 7'd72)
        slot = 3'd6;
      else if (at >= 7'd60)
        slot = 3'd5;
      else if (at >= 7'd48)
        slot = 3'd4;
      else if (at >= 7'd36)
        slot = 3'd3;
      else if (at >= 7'd24)
        slot = 3'd2;
      else if (at >= 7'd12)
        slot = 3'd1;
      else
        slot = 3'd0;
      base = {1'b0, slot, 3'b000} + {2'b00, slot, 2'b00};
      slot_cycle = {slot, 4'd0} | {3'd0, at[3:0] - base[3:0]};
    end
  endfunction

  generate
    if (LANES == 1) begin : g_pick_direct
      assign pick_set_n = slot_n[0];
      assign pick_j_n = j_n;
      assign pick_fil_n = fil_n;
      assign pick_ne_n = cyc_n == 4'd8;
    end else begin : g_pick_ahead
      wire [6:0] phase_now = clr ? 7'd0 : phase_next;
      wire [6:0] phase_after = (phase_now == 7'd95) ? 7'd0 : phase_now + 7'd1;
      wire [6:0] after = slot_cycle(phase_after);
      reg        pick_set;
      reg  [1:0] pick_j;
      reg        pick_fil;
      reg        pick_ne;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pick_set <= 1'b0;
          pick_j <= 2'd0;
          pick_fil <= 1'b0;
          pick_ne <= 1'b0;
        end else begin
          pick_set <= after[4];
          pick_j <= after[1:0];
          pick_fil <= after[3:0] < 4'd4;
          pick_ne <= after[3:0] == 4'd8;
        end
      end

      // Before lock the next cycle is phase 0.
      assign pick_set_n = run && pick_set;
      assign pick_j_n = run ? pick_j : 2'd0;
      assign pick_fil_n = !run || pick_fil;
      assign pick_ne_n = run && pick_ne;
    end
  endgenerate

  // The desired sample of slot 0 arrives after slot 6 has prefetched, so its
  // read moves from cycle 3 to cycle 8 of slot 7 (phase 92). With one lane X_0
  // is written from its holding register in phase 92, and the read follows
  // in phase 93.
  wire d_rd_n = (slot_n == 3'd7) ? (cyc_n == D_LATE) : (cyc_n == 4'd3);

  // With one lane the desired samples X_0 to X_6 wait in holding registers
  // and go to u_mem_ref in the free phases after the line writes. X_7 is
  // written last, from the FFT's output registers, which hold it until phase
  // 79 of the next frame.
  reg       held_n;
  reg [2:0] held_j_n;

  always @* begin
    held_n = LANES == 1;
    case (phase_next)
      7'd92: held_j_n = 3'd0;
      7'd94: held_j_n = 3'd1;
      7'd95: held_j_n = 3'd2;
      7'd0: held_j_n = 3'd3;
      7'd1: held_j_n = 3'd4;
      7'd2: held_j_n = 3'd5;
      7'd8: held_j_n = 3'd6;
      7'd9: held_j_n = 3'd7;
      default: begin
        held_j_n = 3'd0;
        held_n = 1'b0;
      end
    endcase
  end

  // With one lane each tap has a single register, which the next slot's tap
  // may take only at the end of the cycle in which the update rounds this
  // slot's tap. Tap j is therefore read on port B in cycle 9 + j, and tap 3
  // in cycle 0 of its own slot.
  wire       tap_rd_n = (LANES == 1) && (cyc_n >= 4'd9 || cyc_n == 4'd0);
  wire [3:0] tap_cyc_n = cyc_n - 4'd9;
  wire [1:0] tap_j_n = tap_cyc_n[1:0];
  wire [2:0] tap_slot_n = (cyc_n == 4'd0) ? slot_n : slot_p;
  wire       pair_rd_n = (LANES == 2) && rd_n;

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
  wire [2:0] index_a = {1'b0, j_n};
  wire [2:0] index_b = {1'b1, j_n};
  wire [2:0] pos_a = (newest - index_a) & POS_MASK;
  wire [2:0] pos_b = (newest - index_b) & POS_MASK;
  wire [2:0] pos_w = (head - 3'd1) & POS_MASK;

  // REFERENCE MEMORY PORTS
  // With two lanes port A writes X_k and port B the line word in phases 80 to
  // 87. With one lane requester A only reads and requester B only writes. The
  // held desired samples are written only after a frame whose pairs were
  // taken, so the first frame after a clear writes none in phases 0 to 9.
  reg pairs_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pairs_seen <= 1'b0;
    else if (clr)
      pairs_seen <= 1'b0;
    else if (run && fft_wr_n)
      pairs_seen <= 1'b1;
  end

  wire held_wr_n = held_n && pairs_seen;
  wire a_wr_n = (LANES == 2) && fft_wr_n;
  wire a_rd_n = rd_n || d_rd_n;
  wire b_wr_n = fft_wr_n || held_wr_n;
  wire b_rd_n = (LANES == 2) && rd_n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_a_men <= 1'b0;
      ref_a_wen <= 1'b0;
      ref_a_ren <= 1'b0;
      ref_b_men <= 1'b0;
      ref_b_wen <= 1'b0;
      ref_b_ren <= 1'b0;
    end else if (clr || !run) begin
      ref_a_men <= 1'b0;
      ref_a_wen <= 1'b0;
      ref_a_ren <= 1'b0;
      ref_b_men <= 1'b0;
      ref_b_wen <= 1'b0;
      ref_b_ren <= 1'b0;
    end else begin
      ref_a_men <= a_wr_n || a_rd_n;
      ref_a_wen <= a_wr_n;
      ref_a_ren <= a_rd_n;
      ref_b_men <= b_wr_n || b_rd_n;
      ref_b_wen <= b_wr_n;
      ref_b_ren <= b_rd_n;
    end
  end

  // The addresses are clocked only for an access of either port.
  wire ref_addr_clk;

  cg u_cg_ref_addr (.clk(clk), .en(clr || !run || fft_wr_n || rd_n || d_rd_n || held_wr_n), .te(scan_en), .gclk(ref_addr_clk));

  always @(posedge ref_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_a_addr <= 8'd0;
      ref_b_addr <= 8'd0;
    end else if (clr || !run) begin
      ref_a_addr <= 8'd0;
      ref_b_addr <= 8'd0;
    end else begin
      if (a_wr_n)
        ref_a_addr <= {5'b01000, phase_next[2:0]};
      else if (d_rd_n)
        ref_a_addr <= {5'b01000, slot_p};
      else
        ref_a_addr <= {2'b00, slot_p, pos_a};
      if (fft_wr_n)
        ref_b_addr <= {2'b00, phase_next[2:0], pos_w};
      else if (held_wr_n)
        ref_b_addr <= {5'b01000, held_j_n};
      else
        ref_b_addr <= {2'b00, slot_p, pos_b};
    end
  end

  // REFERENCE WRITE DATA
  // With two lanes the FFT's output registers drive DIN directly. With one
  // lane requester B takes the line word, a held desired sample or X_7
  // through a select whose one-hot lines come from registers, and
  // requester A's DIN is tied low because it never writes.
  genvar word;

  generate
    if (LANES == 1) begin : g_ref_held
      wire [32*7-1:0] held_all;

      for (word = 0; word < 7; word = word + 1) begin : g_word
        wire held_clk;

        cg u_cg_held (.clk(clk), .en(run && phase == 7'd80 + word), .te(scan_en), .gclk(held_clk));

        reg [31:0] held;

        always @(posedge held_clk or negedge rst_n) begin
          if (!rst_n)
            held <= 32'd0;
          else
            held <= {fft_d_q, fft_d_i};
        end

        assign held_all[32*word +: 32] = held;
      end

      reg       line_sel;
      reg [7:0] held_sel;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          line_sel <= 1'b0;
          held_sel <= 8'd0;
        end else if (clr || !run) begin
          line_sel <= 1'b0;
          held_sel <= 8'd0;
        end else begin
          line_sel <= fft_wr_n;
          held_sel <= held_wr_n ? (8'd1 << held_j_n) : 8'd0;
        end
      end

      reg [31:0] b_word;
      integer    held_index;

      always @* begin
        b_word = ({32{line_sel}} & {fft_r_q, fft_r_i}) | ({32{held_sel[7]}} & {fft_d_q, fft_d_i});
        for (held_index = 0; held_index < 7; held_index = held_index + 1)
          b_word = b_word | ({32{held_sel[held_index]}} & held_all[32*held_index +: 32]);
      end

      assign ref_a_din = 32'd0;
      assign ref_b_din = b_word;
    end else begin : g_ref_direct
      assign ref_a_din = {fft_d_q, fft_d_i};
      assign ref_b_din = {fft_r_q, fft_r_i};
    end
  endgenerate

  // PREFETCH LANDING CONTROL
  // A read on the pins in cycle c lands at the end of cycle c + 1.
  reg [3:0] read_group;
  reg       read_d;
  reg       read_set;
  reg [3:0] land_group;
  reg       land_d;
  reg       land_set;
  reg [1:0] set_ok;                // set has been filled since the clear
  reg [3:0] read_tap;
  reg [3:0] land_tap;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_group <= 4'd0;
      read_d <= 1'b0;
      read_set <= 1'b0;
      land_group <= 4'd0;
      land_d <= 1'b0;
      land_set <= 1'b0;
      set_ok <= 2'b00;
      read_tap <= 4'd0;
      land_tap <= 4'd0;
    end else if (clr) begin
      read_group <= 4'd0;
      read_d <= 1'b0;
      read_set <= 1'b0;
      land_group <= 4'd0;
      land_d <= 1'b0;
      land_set <= 1'b0;
      set_ok <= 2'b00;
      read_tap <= 4'd0;
      land_tap <= 4'd0;
    end else begin
      read_group <= (run && rd_n) ? (4'd1 << j_n) : 4'd0;
      read_d <= run && d_rd_n;
      read_set <= set_p;
      land_group <= read_group;
      land_d <= read_d;
      land_set <= read_set;
      read_tap <= (run && tap_rd_n) ? (4'd1 << tap_j_n) : 4'd0;
      land_tap <= read_tap;
      if (land_group[0])
        set_ok[land_set] <= 1'b1;
    end
  end

  // PREFETCH REGISTERS
  // Each group is a gated register loaded straight from DOUT. A clear leaves
  // them as they are, and set_ok makes a set read as zero until it is filled.
  // The samples keep two sets, because the squares of the next slot overlap
  // the update of this one. The taps and the desired sample need one. With
  // one lane a group is the one age read in its cycle, with two lanes the
  // ages j and 4 + j of both ports.
  wire [16*2*TAPS-1:0]           smp_re_all;
  wire [16*2*TAPS-1:0]           smp_im_all;
  wire [TAP_W*TAP_SETS*TAPS-1:0] tap_re_all;
  wire [TAP_W*TAP_SETS*TAPS-1:0] tap_im_all;
  wire                           d_clk;
  reg  [31:0]                    desired;

  cg u_cg_d (.clk(clk), .en(land_d), .te(scan_en), .gclk(d_clk));

  always @(posedge d_clk or negedge rst_n) begin
    if (!rst_n)
      desired <= 32'd0;
    else
      desired <= ref_a_dout;
  end

  genvar set, group, lane, tap;
  generate
    for (set = 0; set < 2; set = set + 1) begin : g_set
      for (group = 0; group < GROUPS; group = group + 1) begin : g_group
        localparam LOW = group;
        localparam HIGH = group + 4;
        wire land_clk;

        cg u_cg_land (.clk(clk), .en(land_group[group] && land_set == set), .te(scan_en), .gclk(land_clk));

        reg [31:0] smp_low;

        always @(posedge land_clk or negedge rst_n) begin
          if (!rst_n)
            smp_low <= 32'd0;
          else
            smp_low <= ref_a_dout;
        end

        assign smp_re_all[16*(set*TAPS+LOW) +: 16] = smp_low[15:0];
        assign smp_im_all[16*(set*TAPS+LOW) +: 16] = smp_low[31:16];

        // second lane's samples and both lanes' taps
        if (LANES == 2) begin : g_pair
          reg [31:0] smp_high;

          always @(posedge land_clk or negedge rst_n) begin
            if (!rst_n)
              smp_high <= 32'd0;
            else
              smp_high <= ref_b_dout;
          end

          assign smp_re_all[16*(set*TAPS+HIGH) +: 16] = smp_high[15:0];
          assign smp_im_all[16*(set*TAPS+HIGH) +: 16] = smp_high[31:16];

          reg [31:0] tap_low;
          reg [31:0] tap_high;

          always @(posedge land_clk or negedge rst_n) begin
            if (!rst_n) begin
              tap_low <= 32'd0;
              tap_high <= 32'd0;
            end else begin
              tap_low <= tap_a_dout;
              tap_high <= tap_b_dout;
            end
          end

          assign tap_re_all[TAP_W*(set*TAPS+LOW) +: TAP_W] = tap_low[15:0];
          assign tap_im_all[TAP_W*(set*TAPS+LOW) +: TAP_W] = tap_low[31:16];
          assign tap_re_all[TAP_W*(set*TAPS+HIGH) +: TAP_W] = tap_high[15:0];
          assign tap_im_all[TAP_W*(set*TAPS+HIGH) +: TAP_W] = tap_high[31:16];
        end
      end
    end

    // taps with one lane
    if (LANES == 1) begin : g_tap
      for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_word
        wire tap_clk;

        cg u_cg_tap (.clk(clk), .en(land_tap[tap]), .te(scan_en), .gclk(tap_clk));

        reg [31:0] tap_word;

        always @(posedge tap_clk or negedge rst_n) begin
          if (!rst_n)
            tap_word <= 32'd0;
          else
            tap_word <= tap_b_dout;
        end

        assign tap_re_all[TAP_W*tap +: TAP_W] = tap_word[15:0];
        assign tap_im_all[TAP_W*tap +: TAP_W] = tap_word[31:16];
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
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clr     (clr),
    .start   (recip_go && run),
    .power   (power),
    .delta   (frm_delta),
    .r       (recip_r),
    .m       (recip_m)
  );

  // OPERAND SELECTION
  reg  [1:0]  op_kind;
  reg  [1:0]  op_tap;
  reg         op_set;
  reg  [2:0]  op_slot;
  reg         op_upd_en;
  reg         op_wzero;
  reg         op_wr;
  reg  [A_W*LANES-1:0]     op_a_re;
  reg  [(A_W+1)*LANES-1:0] op_a_sum;    // a_re + a_im
  reg  [(A_W+1)*LANES-1:0] op_a_dif;    // a_im - a_re
  reg  [16*LANES-1:0]      op_b_re;
  reg  [16*LANES-1:0]      op_b_im;
  reg  [17*LANES-1:0]      op_b_sum;    // b_re + b_im

  reg  [1:0]  mul_kind;
  reg  [1:0]  mul_tap;
  reg         mul_set;
  reg  [2:0]  mul_slot;
  reg         mul_upd_en;
  reg         mul_wzero;
  reg         mul_wr;
  reg  [PROD_W*LANES-1:0] mul_k1;
  reg  [PROD_W*LANES-1:0] mul_k2;
  reg  [PROD_W*LANES-1:0] mul_k3;

  wire [PROD_W*LANES-1:0] lane_re;
  wire [PROD_W*LANES-1:0] lane_im;

  reg  [ACC_W-1:0] acc_re;
  reg  [ACC_W-1:0] acc_im;
  reg              acc_done;
  reg  [2:0]       acc_slot;

  // error of the finished sum
  wire [ACC_W-1:0] half = {{(ACC_W-FRAC){1'b0}}, 1'b1, {(FRAC-1){1'b0}}};
  wire [ACC_W-1:0] round_re;
  wire [ACC_W-1:0] round_im;
  wire [ACC_W-FRAC-1:0] wide_re = round_re[ACC_W-1:FRAC];
  wire [ACC_W-FRAC-1:0] wide_im = round_im[ACC_W-1:FRAC];
  wire high_re = !wide_re[ACC_W-FRAC-1] && (wide_re[ACC_W-FRAC-2:15] != 0);
  wire low_re = wide_re[ACC_W-FRAC-1] && (wide_re[ACC_W-FRAC-2:15] != {(ACC_W-FRAC-16){1'b1}});
  wire high_im = !wide_im[ACC_W-FRAC-1] && (wide_im[ACC_W-FRAC-2:15] != 0);
  wire low_im = wide_im[ACC_W-FRAC-1] && (wide_im[ACC_W-FRAC-2:15] != {(ACC_W-FRAC-16){1'b1}});
  wire [15:0] err_re = high_re ? 16'h7fff : low_re ? 16'h8000 : wide_re[15:0];
  wire [15:0] err_im = high_im ? 16'h7fff : low_im ? 16'h8000 : wide_im[15:0];
  wire        err_sat = high_re || low_re || high_im || low_im;

  wire adapt_now = frm_en && frm_adapt;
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
      op_upd_en <= adapt_now;
      op_wzero <= frm_tap_clr || !set_ok[slot_n[0]];
      op_wr <= adapt_now || frm_tap_clr;
    end
  end

  // The filter loads conj(w), so every lane operation is the plain product
  // a b. The pre-adds of the three-multiplier form are made here, a cycle
  // ahead of the multipliers.
  // The operands load only for an operation whose product is used: every
  // filter product, and the normalized error and update products of a frame
  // that adapts. Otherwise they hold, so the multipliers stay still.
  wire operand_clk;

  cg u_cg_operand (.clk(clk), .en(clr || fil_n || ((acc_done || upd_n) && adapt_now)), .te(scan_en), .gclk(operand_clk));

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_op
      wire [31:0] sel = TAPS * pick_set_n + 4 * lane + {30'd0, pick_j_n};
      wire [31:0] tap_sel = (TAP_SETS == 1) ? 4 * lane + {30'd0, pick_j_n} : sel;
      wire [TAP_W-1:0] w_re = tap_re_all[TAP_W*tap_sel +: TAP_W];
      wire [TAP_W-1:0] w_im = tap_im_all[TAP_W*tap_sel +: TAP_W];
      wire [15:0]      s_re = smp_re_all[16*sel +: 16];
      wire [15:0]      s_im = smp_im_all[16*sel +: 16];

      // conj(w)
      wire [A_W:0] fil_re = {{(A_W+1-TAP_W){w_re[TAP_W-1]}}, w_re};
      wire [A_W:0] fil_im = {(A_W+1){1'b0}} - {{(A_W+1-TAP_W){w_im[TAP_W-1]}}, w_im};

      // ne from the product registers
      wire [A_W:0] ne_re = {lane_re[PROD_W*lane+A_W-1], lane_re[PROD_W*lane +: A_W]};
      wire [A_W:0] ne_im = {lane_im[PROD_W*lane+A_W-1], lane_im[PROD_W*lane +: A_W]};

      // With two lanes the error stage resolves the carry-save sum, which
      // leaves no time for the saturation select and the pre-add of e. The
      // lane then takes a = -r and b = e_im + j e_re with b_sum = 0, so that
      // k1 = 0, k2 = -r e_re and k3 = r e_im give the same r e. e enters
      // unsaturated, because a slot whose error saturates skips its update
      // and its ne is never read.
      wire [A_W:0] r_wide = {{(A_W-7){1'b0}}, recip_r};
      wire [15:0]  ne_b_re = NE_SWAP ? wide_im[15:0] : err_re;
      wire [15:0]  ne_b_im = NE_SWAP ? wide_re[15:0] : err_im;

      wire         a_load = acc_done || pick_fil_n || pick_ne_n;
      wire [A_W:0] a_re = acc_done ? (NE_SWAP ? {(A_W+1){1'b0}} - r_wide : r_wide) : pick_fil_n ? fil_re : ne_re;
      wire [A_W:0] a_im = acc_done ? {(A_W+1){1'b0}} : pick_fil_n ? fil_im : ne_im;
      wire [15:0]  b_re = acc_done ? ne_b_re : s_re;
      wire [15:0]  b_im = acc_done ? ne_b_im : s_im;
      wire [16:0]  b_sum = (NE_SWAP && acc_done) ? 17'd0 : {b_re[15], b_re} + {b_im[15], b_im};

      always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
          op_a_re[A_W*lane +: A_W] <= {A_W{1'b0}};
          op_a_sum[(A_W+1)*lane +: A_W+1] <= {(A_W+1){1'b0}};
          op_a_dif[(A_W+1)*lane +: A_W+1] <= {(A_W+1){1'b0}};
          op_b_re[16*lane +: 16] <= 16'd0;
          op_b_im[16*lane +: 16] <= 16'd0;
          op_b_sum[17*lane +: 17] <= 17'd0;
        end else if (clr) begin
          op_a_re[A_W*lane +: A_W] <= {A_W{1'b0}};
          op_a_sum[(A_W+1)*lane +: A_W+1] <= {(A_W+1){1'b0}};
          op_a_dif[(A_W+1)*lane +: A_W+1] <= {(A_W+1){1'b0}};
          op_b_re[16*lane +: 16] <= 16'd0;
          op_b_im[16*lane +: 16] <= 16'd0;
          op_b_sum[17*lane +: 17] <= 17'd0;
        end else begin
          if (a_load) begin
            op_a_re[A_W*lane +: A_W] <= a_re[A_W-1:0];
            op_a_sum[(A_W+1)*lane +: A_W+1] <= a_re + a_im;
            op_a_dif[(A_W+1)*lane +: A_W+1] <= a_im - a_re;
          end
          op_b_re[16*lane +: 16] <= b_re;
          op_b_im[16*lane +: 16] <= b_im;
          op_b_sum[17*lane +: 17] <= b_sum;
        end
      end
    end
  endgenerate

  // MAC LANES
  // Three real multipliers a lane form the complex product a b, as conj(w) s
  // for the filter, r e for the normalized error and ne s for the update.
  // Both parts of a b fit PROD_W bits, so the products and their sums can be
  // kept modulo 2^PROD_W and the result is still exact.
  wire mul_load = (op_kind != OP_NONE) || (mul_kind != OP_NONE) || clr;
  wire mul_clk;

  cg u_cg_mul (.clk(clk), .en(mul_load), .te(scan_en), .gclk(mul_clk));

  // Products are registered only where they are used, as for the operands.
  wire product_clk;

  cg u_cg_product (.clk(clk), .en(clr || op_kind == OP_FIL || (op_kind != OP_NONE && op_upd_en)), .te(scan_en), .gclk(product_clk));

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
      wire signed [A_W:0]   a_sum = op_a_sum[(A_W+1)*lane +: A_W+1];
      wire signed [A_W:0]   a_dif = op_a_dif[(A_W+1)*lane +: A_W+1];
      wire signed [15:0]    b_re = op_b_re[16*lane +: 16];
      wire signed [15:0]    b_im = op_b_im[16*lane +: 16];
      wire signed [16:0]    b_sum = op_b_sum[17*lane +: 17];

      wire signed [PROD_W-1:0] k1 = a_re * b_sum;
      wire signed [PROD_W-1:0] k2 = b_im * a_sum;
      wire signed [PROD_W-1:0] k3 = b_re * a_dif;

      always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
          mul_k1[PROD_W*lane +: PROD_W] <= {PROD_W{1'b0}};
          mul_k2[PROD_W*lane +: PROD_W] <= {PROD_W{1'b0}};
          mul_k3[PROD_W*lane +: PROD_W] <= {PROD_W{1'b0}};
        end else if (clr) begin
          mul_k1[PROD_W*lane +: PROD_W] <= {PROD_W{1'b0}};
          mul_k2[PROD_W*lane +: PROD_W] <= {PROD_W{1'b0}};
          mul_k3[PROD_W*lane +: PROD_W] <= {PROD_W{1'b0}};
        end else begin
          mul_k1[PROD_W*lane +: PROD_W] <= k1;
          mul_k2[PROD_W*lane +: PROD_W] <= k2;
          mul_k3[PROD_W*lane +: PROD_W] <= k3;
        end
      end

      // re = k1 - k2, im = k1 + k3
      assign lane_re[PROD_W*lane +: PROD_W] = mul_k1[PROD_W*lane +: PROD_W] - mul_k2[PROD_W*lane +: PROD_W];
      assign lane_im[PROD_W*lane +: PROD_W] = mul_k1[PROD_W*lane +: PROD_W] + mul_k3[PROD_W*lane +: PROD_W];
    end
  endgenerate

  // FILTER SUM AND ERROR
  // The sum starts from d, scaled to the tap fraction, and takes off one
  // product a cycle. The lane gives conj(w) s, whose imaginary part is that
  // of w conj(s) negated, so it is added. A cleared or disabled frame, or a
  // set not yet filled, adds no products, so e is d exactly.
  wire        filled = set_ok[mul_set];
  wire        skip = frm_tap_clr || !frm_en || !filled;
  wire [31:0] d_word = filled ? desired : 32'd0;
  wire [ACC_W-1:0] d_re = {{(ACC_W-16-FRAC){d_word[15]}}, d_word[15:0], {FRAC{1'b0}}};
  wire [ACC_W-1:0] d_im = {{(ACC_W-16-FRAC){d_word[31]}}, d_word[31:16], {FRAC{1'b0}}};

  wire acc_clk;

  cg u_cg_acc (.clk(clk), .en(clr || mul_kind == OP_FIL), .te(scan_en), .gclk(acc_clk));

  // {carry, sum} of three words, with carry_in in bit 0 of the carry word
  function [2*ACC_W-1:0] carry_save;
    input [ACC_W-1:0] x;
    input [ACC_W-1:0] y;
    input [ACC_W-1:0] z;
    input             carry_in;
    reg   [ACC_W-1:0] majority;
    begin
      majority = (x & y) | (x & z) | (y & z);
      carry_save = {majority[ACC_W-2:0], carry_in, x ^ y ^ z};
    end
  endfunction

  generate
    if (LANES == 1) begin : g_sum_direct
      reg [ACC_W-1:0] prod_re;
      reg [ACC_W-1:0] prod_im;
      integer sum_lane;

      always @* begin
        prod_re = {ACC_W{1'b0}};
        prod_im = {ACC_W{1'b0}};
        for (sum_lane = 0; sum_lane < LANES; sum_lane = sum_lane + 1) begin
          prod_re = prod_re + lane_re[PROD_W*sum_lane +: ACC_W];
          prod_im = prod_im + lane_im[PROD_W*sum_lane +: ACC_W];
        end
      end

      wire [ACC_W-1:0] base_re = (mul_tap == 2'd0) ? d_re : acc_re;
      wire [ACC_W-1:0] base_im = (mul_tap == 2'd0) ? d_im : acc_im;

      always @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n) begin
          acc_re <= {ACC_W{1'b0}};
          acc_im <= {ACC_W{1'b0}};
          acc_slot <= 3'd0;
        end else if (clr) begin
          acc_re <= {ACC_W{1'b0}};
          acc_im <= {ACC_W{1'b0}};
          acc_slot <= 3'd0;
        end else begin
          acc_re <= skip ? base_re : base_re - prod_re;
          acc_im <= skip ? base_im : base_im + prod_im;
          acc_slot <= mul_slot;
        end
      end

      assign round_re = acc_re + half;
      assign round_im = acc_im + half;
    end else begin : g_sum_carry_save
      // With two lanes the sum takes five words a cycle, which one adder
      // cannot resolve in time. It is kept as a sum word (acc_re, acc_im)
      // and a carry word, and the error stage adds the two. The rounding
      // half goes into the start value, so that add is the only one there.
      // Each product of the real part is taken off as its complement plus
      // one, and the two ones enter in the free low bits of the first carry
      // words.
      reg  [ACC_W-1:0] carry_re;
      reg  [ACC_W-1:0] carry_im;
      wire [ACC_W-1:0] k1_low = mul_k1[0 +: ACC_W];
      wire [ACC_W-1:0] k2_low = mul_k2[0 +: ACC_W];
      wire [ACC_W-1:0] k3_low = mul_k3[0 +: ACC_W];
      wire [ACC_W-1:0] k1_high = mul_k1[PROD_W +: ACC_W];
      wire [ACC_W-1:0] k2_high = mul_k2[PROD_W +: ACC_W];
      wire [ACC_W-1:0] k3_high = mul_k3[PROD_W +: ACC_W];
      wire [ACC_W-1:0] base_re = (mul_tap == 2'd0) ? (d_re | half) : acc_re;
      wire [ACC_W-1:0] base_im = (mul_tap == 2'd0) ? (d_im | half) : acc_im;
      wire [ACC_W-1:0] base_carry_re = (mul_tap == 2'd0) ? {ACC_W{1'b0}} : carry_re;
      wire [ACC_W-1:0] base_carry_im = (mul_tap == 2'd0) ? {ACC_W{1'b0}} : carry_im;

      // re: base - (k1 - k2) of each lane
      wire [2*ACC_W-1:0] re_first = carry_save(base_re, base_carry_re, ~k1_low, 1'b1);
      wire [2*ACC_W-1:0] re_second = carry_save(k2_low, ~k1_high, k2_high, 1'b1);
      wire [2*ACC_W-1:0] re_third = carry_save(re_first[ACC_W-1:0], re_first[2*ACC_W-1:ACC_W], re_second[ACC_W-1:0], 1'b0);
      wire [2*ACC_W-1:0] re_last = carry_save(re_third[ACC_W-1:0], re_third[2*ACC_W-1:ACC_W], re_second[2*ACC_W-1:ACC_W], 1'b0);

      // im: base + (k1 + k3) of each lane
      wire [2*ACC_W-1:0] im_first = carry_save(base_im, base_carry_im, k1_low, 1'b0);
      wire [2*ACC_W-1:0] im_second = carry_save(k3_low, k1_high, k3_high, 1'b0);
      wire [2*ACC_W-1:0] im_third = carry_save(im_first[ACC_W-1:0], im_first[2*ACC_W-1:ACC_W], im_second[ACC_W-1:0], 1'b0);
      wire [2*ACC_W-1:0] im_last = carry_save(im_third[ACC_W-1:0], im_third[2*ACC_W-1:ACC_W], im_second[2*ACC_W-1:ACC_W], 1'b0);

      always @(posedge acc_clk or negedge rst_n) begin
        if (!rst_n) begin
          acc_re <= {ACC_W{1'b0}};
          acc_im <= {ACC_W{1'b0}};
          carry_re <= {ACC_W{1'b0}};
          carry_im <= {ACC_W{1'b0}};
          acc_slot <= 3'd0;
        end else if (clr) begin
          acc_re <= {ACC_W{1'b0}};
          acc_im <= {ACC_W{1'b0}};
          carry_re <= {ACC_W{1'b0}};
          carry_im <= {ACC_W{1'b0}};
          acc_slot <= 3'd0;
        end else begin
          acc_re <= skip ? base_re : re_last[ACC_W-1:0];
          acc_im <= skip ? base_im : im_last[ACC_W-1:0];
          carry_re <= skip ? base_carry_re : re_last[2*ACC_W-1:ACC_W];
          carry_im <= skip ? base_carry_im : im_last[2*ACC_W-1:ACC_W];
          acc_slot <= mul_slot;
        end
      end

      assign round_re = acc_re + carry_re;
      assign round_im = acc_im + carry_im;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acc_done <= 1'b0;
    else if (clr)
      acc_done <= 1'b0;
    else
      acc_done <= mul_kind == OP_FIL && mul_tap == 2'd3;
  end

  // ERROR OUTPUT AND STEP EXPONENT
  // The normalized error is held as the product e r and the step exponent
  // sh = m + 8 + mu - FRAC. The shifter takes sh + PRE - 1, which is m + mu.
  reg [5:0] shift;
  wire      error_clk;

  cg u_cg_error (.clk(clk), .en(clr || acc_done), .te(scan_en), .gclk(error_clk));

  always @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      e_k <= 3'd0;
      e_i <= 16'd0;
      e_q <= 16'd0;
      shift <= 6'd0;
    end else if (clr) begin
      e_k <= 3'd0;
      e_i <= 16'd0;
      e_q <= 16'd0;
      shift <= 6'd0;
    end else begin
      e_k <= acc_slot;
      e_i <= err_re;
      e_q <= err_im;
      shift <= recip_m + {2'b00, frm_mu};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      e_valid <= 1'b0;
    else if (clr)
      e_valid <= 1'b0;
    else
      e_valid <= acc_done;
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
  reg              upd_skip;        // the slot's error saturated
  reg              sft_wzero;
  reg              sft_wr;
  reg  [T_W*LANES-1:0] term_re;
  reg  [T_W*LANES-1:0] term_im;
  wire sft_load = (mul_kind == OP_UPD) || sft_valid || clr;
  wire sft_clk;

  cg u_cg_sft (.clk(clk), .en(sft_load), .te(scan_en), .gclk(sft_clk));

  // A frame that does not adapt adds no term, so the term is not loaded.
  wire term_clk;

  cg u_cg_term (.clk(clk), .en(clr || (mul_kind == OP_UPD && mul_upd_en)), .te(scan_en), .gclk(term_clk));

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
      sft_upd_en <= mul_upd_en && !upd_skip;
      sft_wzero <= mul_wzero;
      sft_wr <= mul_wr;
    end
  end

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_sft
      wire signed [PROD_W:0] v_re = {lane_re[PROD_W*lane+PROD_W-1], lane_re[PROD_W*lane +: PROD_W]};
      wire signed [PROD_W:0] v_im = {lane_im[PROD_W*lane+PROD_W-1], lane_im[PROD_W*lane +: PROD_W]};
      wire signed [PROD_W+PRE:0] x_re = {v_re, {PRE{1'b0}}};
      wire signed [PROD_W+PRE:0] x_im = {v_im, {PRE{1'b0}}};
      wire signed [PROD_W+PRE:0] y_re = x_re >>> shift;
      wire signed [PROD_W+PRE:0] y_im = x_im >>> shift;
      wire over_re = !y_re[PROD_W+PRE] && (y_re[PROD_W+PRE-1:T_W-1] != 0);
      wire under_re = y_re[PROD_W+PRE] && (y_re[PROD_W+PRE-1:T_W-1] != {(PROD_W+PRE-T_W+1){1'b1}});
      wire over_im = !y_im[PROD_W+PRE] && (y_im[PROD_W+PRE-1:T_W-1] != 0);
      wire under_im = y_im[PROD_W+PRE] && (y_im[PROD_W+PRE-1:T_W-1] != {(PROD_W+PRE-T_W+1){1'b1}});

      always @(posedge term_clk or negedge rst_n) begin
        if (!rst_n) begin
          term_re[T_W*lane +: T_W] <= {T_W{1'b0}};
          term_im[T_W*lane +: T_W] <= {T_W{1'b0}};
        end else if (clr) begin
          term_re[T_W*lane +: T_W] <= {T_W{1'b0}};
          term_im[T_W*lane +: T_W] <= {T_W{1'b0}};
        end else begin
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
      wire [31:0] sel = TAPS * (TAP_SETS - 1) * sft_set + 4 * lane + {30'd0, sft_tap};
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

  // TAP WRITE HOLDING
  // With one lane the tap reads of the next subband take cycles 9 to 12 of
  // the slot, so each written tap waits two cycles in two holding stages
  // and reaches the pins in cycle 13 + i instead of 11 + i. Every stage
  // carries the write decision of the slot's own frame. With two lanes the
  // round stage goes straight to the pin registers.
  wire        wr_go = sft_valid && sft_wr;
  wire [31:0] wr_word_a = {new_im[15:0], new_re[15:0]};
  wire        pin_go;
  wire [4:0]  pin_tap;             // subband and tap of the write
  wire [31:0] pin_word;

  generate
    if (LANES == 1) begin : g_tap_held
      reg        hold1_wr;
      reg        hold2_wr;
      reg [4:0]  hold1_tap;
      reg [4:0]  hold2_tap;
      reg [31:0] hold1_word;
      reg [31:0] hold2_word;
      wire       hold1_clk;
      wire       hold2_clk;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          hold1_wr <= 1'b0;
          hold2_wr <= 1'b0;
        end else if (clr) begin
          hold1_wr <= 1'b0;
          hold2_wr <= 1'b0;
        end else begin
          hold1_wr <= wr_go;
          hold2_wr <= hold1_wr;
        end
      end

      cg u_cg_hold1 (.clk(clk), .en(wr_go), .te(scan_en), .gclk(hold1_clk));
      cg u_cg_hold2 (.clk(clk), .en(hold1_wr), .te(scan_en), .gclk(hold2_clk));

      always @(posedge hold1_clk or negedge rst_n) begin
        if (!rst_n) begin
          hold1_tap <= 5'd0;
          hold1_word <= 32'd0;
        end else begin
          hold1_tap <= {sft_slot, sft_tap};
          hold1_word <= wr_word_a;
        end
      end

      always @(posedge hold2_clk or negedge rst_n) begin
        if (!rst_n) begin
          hold2_tap <= 5'd0;
          hold2_word <= 32'd0;
        end else begin
          hold2_tap <= hold1_tap;
          hold2_word <= hold1_word;
        end
      end

      assign pin_go = hold2_wr;
      assign pin_tap = hold2_tap;
      assign pin_word = hold2_word;
    end else begin : g_tap_direct
      assign pin_go = wr_go;
      assign pin_tap = {sft_slot, sft_tap};
      assign pin_word = wr_word_a;
    end
  endgenerate

  // TAP MEMORY PORTS
  // With one lane port A only writes and port B only reads. With two lanes
  // both ports read in cycles 4 to 7 and write in cycles 11 to 14.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_a_wen <= 1'b0;
      tap_b_ren <= 1'b0;
    end else if (clr) begin
      tap_a_wen <= 1'b0;
      tap_b_ren <= 1'b0;
    end else begin
      tap_a_wen <= pin_go;
      tap_b_ren <= (!wr_go && run && pair_rd_n) || (run && tap_rd_n);
    end
  end

  // With one lane the addresses are clocked only for a tap access. With two
  // lanes they move every cycle.
  wire tap_addr_clk;

  cg u_cg_tap_addr (.clk(clk), .en(clr || pin_go || (run && tap_rd_n) || LANES == 2), .te(scan_en), .gclk(tap_addr_clk));

  always @(posedge tap_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_a_addr <= 8'd0;
      tap_b_addr <= 8'd0;
    end else if (clr) begin
      tap_a_addr <= 8'd0;
      tap_b_addr <= 8'd0;
    end else begin
      if (pin_go)
        tap_a_addr <= {2'b00, pin_tap[4:2], 1'b0, pin_tap[1:0]};
      else if (LANES == 2)
        tap_a_addr <= {2'b00, slot_p, index_a};
      if (LANES == 1)
        tap_b_addr <= {2'b00, tap_slot_n, 1'b0, tap_j_n};
      else
        tap_b_addr <= wr_go ? {2'b00, sft_slot, 1'b1, sft_tap} : {2'b00, slot_p, index_b};
    end
  end

  // The write word is clocked only for a write.
  wire tap_din_clk;

  cg u_cg_tap_din (.clk(clk), .en(clr || pin_go), .te(scan_en), .gclk(tap_din_clk));

  always @(posedge tap_din_clk or negedge rst_n) begin
    if (!rst_n)
      tap_a_din <= 32'd0;
    else if (clr)
      tap_a_din <= 32'd0;
    else
      tap_a_din <= pin_word;
  end

  // Port A writes and port B reads in their own registers. With one lane
  // that is all either port does, so the enables need no more registers and
  // port B's data pins are tied low, which keeps the write word's toggles
  // off them. With two lanes both ports do both, in the same cycles.
  generate
    if (LANES == 1) begin : g_one_lane
      assign tap_a_men = tap_a_wen;
      assign tap_a_ren = 1'b0;
      assign tap_b_men = tap_b_ren;
      assign tap_b_wen = 1'b0;
      assign tap_b_din = 32'd0;
    end else begin : g_two_lanes
      wire [31:0] wr_word_b = {new_im[TAP_W*LANES-1 -: 16], new_re[TAP_W*LANES-1 -: 16]};
      reg         access;
      reg  [31:0] tap_b_word;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          access <= 1'b0;
          tap_b_word <= 32'd0;
        end else if (clr) begin
          access <= 1'b0;
          tap_b_word <= 32'd0;
        end else begin
          access <= wr_go || (run && pair_rd_n);
          if (wr_go)
            tap_b_word <= wr_word_b;
        end
      end

      assign tap_a_men = access;
      assign tap_a_ren = tap_b_ren;
      assign tap_b_men = access;
      assign tap_b_wen = tap_a_wen;
      assign tap_b_din = tap_b_word;
    end
  endgenerate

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
      if (run && sq_n) begin
        sq_index <= cyc_n[1:0] - 2'd2;
        sq_set <= set_p;
      end
    end
  end

  cg u_cg_sq (.clk(clk), .en(sq_load), .te(scan_en), .gclk(sq_clk));

  wire power_go;                   // a square is in square
  wire power_first;                // and it is the first of the slot

  generate
    if (LANES == 1) begin : g_sq_direct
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

      assign power_go = sq_valid;
      assign power_first = sq_first;
    end else begin : g_sq_held
      // With two lanes the select takes one of eight samples, so each
      // squarer reads a register loaded with its sample a cycle earlier.
      // The squares come in cycles 7 to 10 and P is complete at the end of
      // cycle 11, still ahead of the reciprocal in cycle 0.
      reg  sum_valid;
      reg  sum_first;
      wire square_clk;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sum_valid <= 1'b0;
          sum_first <= 1'b0;
        end else if (clr) begin
          sum_valid <= 1'b0;
          sum_first <= 1'b0;
        end else begin
          sum_valid <= sq_valid;
          sum_first <= sq_first;
        end
      end

      cg u_cg_square (.clk(clk), .en(clr || sq_valid), .te(scan_en), .gclk(square_clk));

      for (lane = 0; lane < LANES; lane = lane + 1) begin : g_sq
        wire [31:0] sel = TAPS * sq_set + 4 * lane + {30'd0, sq_index};
        reg  [31:0] sample;        // {im, re}

        always @(posedge sq_clk or negedge rst_n) begin
          if (!rst_n)
            sample <= 32'd0;
          else if (clr)
            sample <= 32'd0;
          else
            sample <= {smp_im_all[16*sel +: 16], smp_re_all[16*sel +: 16]};
        end

        wire signed [15:0] s_re = sample[15:0];
        wire signed [15:0] s_im = sample[31:16];
        wire signed [31:0] sq_re = s_re * s_re;
        wire signed [31:0] sq_im = s_im * s_im;

        always @(posedge square_clk or negedge rst_n) begin
          if (!rst_n)
            square[32*lane +: 32] <= 32'd0;
          else if (clr)
            square[32*lane +: 32] <= 32'd0;
          else
            square[32*lane +: 32] <= sq_re + sq_im;
        end
      end

      assign power_go = sum_valid;
      assign power_first = sum_first;
    end
  endgenerate

  reg [P_W-1:0] square_sum;
  integer sq_lane;

  always @* begin
    square_sum = {P_W{1'b0}};
    for (sq_lane = 0; sq_lane < LANES; sq_lane = sq_lane + 1)
      square_sum = square_sum + {{(P_W-32){1'b0}}, square[32*sq_lane +: 32]};
  end

  wire power_clk;

  cg u_cg_power (.clk(clk), .en(clr || power_go), .te(scan_en), .gclk(power_clk));

  always @(posedge power_clk or negedge rst_n) begin
    if (!rst_n)
      power <= {P_W{1'b0}};
    else if (clr)
      power <= {P_W{1'b0}};
    else
      power <= (power_first ? {P_W{1'b0}} : power) + square_sum;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_valid <= 1'b0;
      sq_first <= 1'b0;
    end else if (clr) begin
      sq_valid <= 1'b0;
      sq_first <= 1'b0;
    end else begin
      sq_valid <= sq_go;
      sq_first <= sq_index == 2'd0;
    end
  end

  // SATURATION
  wire sat_next = (acc_done && err_sat) || (sft_valid && sft_upd_en && (new_sat != 0));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sat <= 1'b0;
    else if (clr)
      sat <= 1'b0;
    else
      sat <= sat_next;
  end

  // A slot whose error saturates skips its tap update. The flag is loaded
  // with the error's sat pulse and holds until the next slot's error, so it
  // covers the update stage of cycles 10 to 13. No tap rounds in the error's
  // cycle, so with two lanes the flag takes err_sat alone, which keeps the
  // round stage's 16-way tap select off its path.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      upd_skip <= 1'b0;
    else if (acc_done && !clr)
      upd_skip <= (LANES == 1) ? sat_next : err_sat;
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
    else
      reset_seen <= reset_seen;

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
      assert (pick_set_n == slot_n[0] && pick_j_n == j_n && pick_fil_n == fil_n && pick_ne_n == (cyc_n == 4'd8)) else $error("nlms: operand pick differs from the phase decode");
      assert (fft_valid == (phase[6:3] == 4'b1010)) else $error("nlms: FFT result outside phases 80 to 87");
      if (fft_valid)
        assert (fft_k == phase[2:0]) else $error("nlms: FFT pair %0d in phase %0d", fft_k, phase);
    end
  end

endmodule
