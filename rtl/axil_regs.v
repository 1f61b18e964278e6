// AXI4-Lite slave and configuration registers on bus_clk.
module axil_regs (
  input             bus_clk,
  input             bus_rst_n,      // synchronized
  input             scan_en,

  // AXI4-LITE SLAVE
  input      [11:0] s_axi_awaddr,
  input             s_axi_awvalid,
  output            s_axi_awready,
  input      [31:0] s_axi_wdata,
  input      [3:0]  s_axi_wstrb,
  input             s_axi_wvalid,
  output            s_axi_wready,
  output reg [1:0]  s_axi_bresp,
  output reg        s_axi_bvalid,
  input             s_axi_bready,
  input      [11:0] s_axi_araddr,
  input             s_axi_arvalid,
  output            s_axi_arready,
  output reg [31:0] s_axi_rdata,
  output reg [1:0]  s_axi_rresp,
  output reg        s_axi_rvalid,
  input             s_axi_rready,

  // CONFIGURATION TO THE CLK DOMAIN
  output            run,
  output reg        canc_en,
  output reg [1:0]  adapt_mode,
  output reg        chirp_clr,
  output reg [3:0]  mu,
  output     [15:0] delta,
  output     [31:0] thr_on,
  output     [31:0] thr_off,
  output reg [3:0]  ch_mask,
  output reg        event_clear_toggle,
  output reg [3:0]  event_clear_mask,

  // STATUS FROM THE CLK DOMAIN
  input             clk_live,
  input      [3:0]  status,
  input      [3:0]  events,
  input      [15:0] drop_count,
  input      [15:0] empty_count,
  input      [15:0] chirp_count,
  input      [7:0]  relock_count,

  // COEFFICIENT STORE
  output            coef_write,
  output     [5:0]  coef_write_index,
  output     [1:0]  coef_write_strobe,
  output     [15:0] coef_write_data,
  output     [5:0]  coef_read_index,
  output            coef_read,
  input      [15:0] coef_read_data   // registered in coef_bank
);

  // Reset values of the arithmetic settings
  localparam [3:0]  MU_RESET      = 4'd4;
  localparam [15:0] DELTA_RESET   = 16'd4096;
  localparam [31:0] THR_ON_RESET  = 32'd65536;
  localparam [31:0] THR_OFF_RESET = 32'd16384;
  localparam [3:0]  CH_MASK_RESET = 4'hF;

  localparam [9:0] ADDR_ID         = 10'h000;
  localparam [9:0] ADDR_CTRL       = 10'h001;
  localparam [9:0] ADDR_DELTA      = 10'h002;
  localparam [9:0] ADDR_THR_ON     = 10'h003;
  localparam [9:0] ADDR_THR_OFF    = 10'h004;
  localparam [9:0] ADDR_STATUS     = 10'h005;
  localparam [9:0] ADDR_EVENTS     = 10'h006;
  localparam [9:0] ADDR_DROP_CNT   = 10'h007;
  localparam [9:0] ADDR_EMPTY_CNT  = 10'h008;
  localparam [9:0] ADDR_CHIRP_CNT  = 10'h009;
  localparam [9:0] ADDR_RELOCK_CNT = 10'h00A;
  localparam [9:0] ADDR_CH_MASK    = 10'h00B;

  localparam [31:0] ID_VALUE = 32'h494D_4304;

  localparam [1:0] RESP_OKAY   = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  // BUS STATE
  // Ready outputs follow this flag, so no channel accepts a transfer while
  // the asynchronous part of the domain is held in reset.
  reg bus_up;

  always @(posedge bus_clk or negedge bus_rst_n)
    if (!bus_rst_n)
      bus_up <= 1'b0;
    else
      bus_up <= 1'b1;

  // Seen by the clk domain, which holds the partitions in clear while it is 0.
  reg bus_live;

  always @(posedge bus_clk)
    if (!bus_rst_n)
      bus_live <= 1'b0;
    else
      bus_live <= 1'b1;

  // WRITE CHANNELS
  reg        write_addr_full;
  reg [9:0]  write_addr;
  reg        write_data_full;
  reg [31:0] write_data;
  reg [3:0]  write_strobe;

  wire write_fire = write_addr_full & write_data_full & ~s_axi_bvalid;

  assign s_axi_awready = bus_up & ~write_addr_full;
  assign s_axi_wready = bus_up & ~write_data_full;

  wire write_addr_take = s_axi_awvalid & s_axi_awready;
  wire write_data_take = s_axi_wvalid & s_axi_wready;

  always @(posedge bus_clk or negedge bus_rst_n)
    if (!bus_rst_n)
      write_addr_full <= 1'b0;
    else if (write_addr_take)
      write_addr_full <= 1'b1;
    else if (write_fire)
      write_addr_full <= 1'b0;

  always @(posedge bus_clk or negedge bus_rst_n)
    if (!bus_rst_n)
      write_data_full <= 1'b0;
    else if (write_data_take)
      write_data_full <= 1'b1;
    else if (write_fire)
      write_data_full <= 1'b0;

  // Address and data registers are clocked only by their handshakes.
  wire write_addr_clk;
  wire write_data_clk;

  cg u_cg_write_addr (
    .clk  (bus_clk),
    .en   (write_addr_take),
    .te   (scan_en),
    .gclk (write_addr_clk)
  );

  cg u_cg_write_data (
    .clk  (bus_clk),
    .en   (write_data_take),
    .te   (scan_en),
    .gclk (write_data_clk)
  );

  always @(posedge write_addr_clk or negedge bus_rst_n)
    if (!bus_rst_n)
      write_addr <= 10'd0;
    else
      write_addr <= s_axi_awaddr[11:2];

  always @(posedge write_data_clk or negedge bus_rst_n)
    if (!bus_rst_n) begin
      write_data <= 32'd0;
      write_strobe <= 4'd0;
    end else begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end

  // WRITE DECODE
  wire write_coef_range = (write_addr[9:6] == 4'd1) & (write_addr[5:4] != 2'd3);
  wire write_ctrl = write_fire & (write_addr == ADDR_CTRL);
  wire write_delta = write_fire & (write_addr == ADDR_DELTA);
  wire write_thr_on = write_fire & (write_addr == ADDR_THR_ON);
  wire write_thr_off = write_fire & (write_addr == ADDR_THR_OFF);
  wire write_ch_mask = write_fire & (write_addr == ADDR_CH_MASK);
  wire write_events = write_fire & (write_addr == ADDR_EVENTS) & clk_live;

  wire ctrl_run;
  assign coef_write = write_fire & write_coef_range & ~ctrl_run;
  assign coef_write_index = write_addr[5:0];
  assign coef_write_strobe = write_strobe[1:0];
  assign coef_write_data = write_data[15:0];

  wire write_ok = write_ctrl | write_delta | write_thr_on | write_thr_off | write_ch_mask | write_events | coef_write;

  // WRITE RESPONSE
  always @(posedge bus_clk or negedge bus_rst_n)
    if (!bus_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_ok ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end

  // CTRL
  reg ctrl_run_q;

  assign ctrl_run = ctrl_run_q;
  assign run = ctrl_run_q & bus_live;

  always @(posedge bus_clk)
    if (!bus_rst_n) begin
      ctrl_run_q <= 1'b1;
      canc_en <= 1'b1;
      adapt_mode <= 2'd0;
      chirp_clr <= 1'b0;
    end else if (write_ctrl && write_strobe[0]) begin
      ctrl_run_q <= write_data[0];
      canc_en <= write_data[1];
      adapt_mode <= write_data[3:2];
      chirp_clr <= write_data[4];
    end

  always @(posedge bus_clk)
    if (!bus_rst_n)
      mu <= MU_RESET;
    else if (write_ctrl && write_strobe[1])
      mu <= write_data[11:8];

  // CHANNEL MASK
  always @(posedge bus_clk)
    if (!bus_rst_n)
      ch_mask <= CH_MASK_RESET;
    else if (write_ch_mask && write_strobe[0])
      ch_mask <= write_data[3:0];

  // DELTA AND THRESHOLDS
  // One clock gate per byte. The gates stay open during reset so that the
  // synchronous reset reaches the registers.
  genvar byte_index;

  generate
    for (byte_index = 0; byte_index < 2; byte_index = byte_index + 1) begin : g_delta
      wire      gclk;
      reg [7:0] value;

      cg u_cg_delta (
        .clk  (bus_clk),
        .en   (~bus_rst_n | (write_delta & write_strobe[byte_index])),
        .te   (scan_en),
        .gclk (gclk)
      );

      always @(posedge gclk)
        if (!bus_rst_n)
          value <= DELTA_RESET[8*byte_index +: 8];
        else
          value <= write_data[8*byte_index +: 8];

      assign delta[8*byte_index +: 8] = value;
    end

    for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : g_thr
      wire      gclk_on;
      wire      gclk_off;
      reg [7:0] value_on;
      reg [7:0] value_off;

      cg u_cg_thr_on (
        .clk  (bus_clk),
        .en   (~bus_rst_n | (write_thr_on & write_strobe[byte_index])),
        .te   (scan_en),
        .gclk (gclk_on)
      );

      cg u_cg_thr_off (
        .clk  (bus_clk),
        .en   (~bus_rst_n | (write_thr_off & write_strobe[byte_index])),
        .te   (scan_en),
        .gclk (gclk_off)
      );

      always @(posedge gclk_on)
        if (!bus_rst_n)
          value_on <= THR_ON_RESET[8*byte_index +: 8];
        else
          value_on <= write_data[8*byte_index +: 8];

      always @(posedge gclk_off)
        if (!bus_rst_n)
          value_off <= THR_OFF_RESET[8*byte_index +: 8];
        else
          value_off <= write_data[8*byte_index +: 8];

      assign thr_on[8*byte_index +: 8] = value_on;
      assign thr_off[8*byte_index +: 8] = value_off;
    end
  endgenerate

  // EVENT CLEAR REQUEST
  // The clk domain applies the mask once, at its first edge after the toggle
  // changes.
  always @(posedge bus_clk)
    if (!bus_rst_n) begin
      event_clear_toggle <= 1'b0;
      event_clear_mask <= 4'd0;
    end else if (write_events) begin
      event_clear_toggle <= ~event_clear_toggle;
      event_clear_mask <= write_strobe[0] ? write_data[3:0] : 4'd0;
    end

  // READ PIPELINE
  reg       read_busy;
  reg       read_step1;
  reg       read_step2;
  reg [9:0] read_addr;

  assign s_axi_arready = bus_up & ~read_busy;
  assign coef_read_index = read_addr[5:0];
  assign coef_read = read_step1;

  wire read_take = s_axi_arvalid & s_axi_arready;

  always @(posedge bus_clk or negedge bus_rst_n)
    if (!bus_rst_n) begin
      read_busy <= 1'b0;
      read_step1 <= 1'b0;
      read_step2 <= 1'b0;
    end else begin
      read_step1 <= read_take;
      read_step2 <= read_step1;
      if (read_take)
        read_busy <= 1'b1;
      else if (s_axi_rvalid && s_axi_rready)
        read_busy <= 1'b0;
    end

  wire read_addr_clk;

  cg u_cg_read_addr (
    .clk  (bus_clk),
    .en   (read_take),
    .te   (scan_en),
    .gclk (read_addr_clk)
  );

  always @(posedge read_addr_clk or negedge bus_rst_n)
    if (!bus_rst_n)
      read_addr <= 10'd0;
    else
      read_addr <= s_axi_araddr[11:2];

  // Step 1 selects among the plain registers and decides the response, while
  // coef_bank registers the coefficient.
  wire read_coef_range = (read_addr[9:6] == 4'd1) & (read_addr[5:4] != 2'd3);
  reg  [31:0] read_word;
  reg         read_mapped;
  reg         read_clk_domain;

  always @(*) begin
    read_word = 32'd0;
    read_mapped = 1'b1;
    read_clk_domain = 1'b0;
    case (read_addr)
      ADDR_ID:
        read_word = ID_VALUE;
      ADDR_CTRL:
        read_word = {20'd0, mu, 3'd0, chirp_clr, adapt_mode, canc_en, ctrl_run_q};
      ADDR_DELTA:
        read_word = {16'd0, delta};
      ADDR_THR_ON:
        read_word = thr_on;
      ADDR_THR_OFF:
        read_word = thr_off;
      ADDR_CH_MASK:
        read_word = {28'd0, ch_mask};
      ADDR_STATUS: begin
        read_word = {28'd0, status};
        read_clk_domain = 1'b1;
      end
      ADDR_EVENTS: begin
        read_word = {28'd0, events};
        read_clk_domain = 1'b1;
      end
      ADDR_DROP_CNT: begin
        read_word = {16'd0, drop_count};
        read_clk_domain = 1'b1;
      end
      ADDR_EMPTY_CNT: begin
        read_word = {16'd0, empty_count};
        read_clk_domain = 1'b1;
      end
      ADDR_CHIRP_CNT: begin
        read_word = {16'd0, chirp_count};
        read_clk_domain = 1'b1;
      end
      ADDR_RELOCK_CNT: begin
        read_word = {24'd0, relock_count};
        read_clk_domain = 1'b1;
      end
      default:
        read_mapped = read_coef_range;
    endcase
  end

  wire read_ok = read_mapped & (clk_live | ~read_clk_domain);

  reg [31:0] read_hold;
  reg        read_is_coef;
  reg        read_error;

  wire read_step1_clk;

  cg u_cg_read_step1 (
    .clk  (bus_clk),
    .en   (read_step1),
    .te   (scan_en),
    .gclk (read_step1_clk)
  );

  always @(posedge read_step1_clk or negedge bus_rst_n)
    if (!bus_rst_n) begin
      read_hold <= 32'd0;
      read_is_coef <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_hold <= read_ok ? read_word : 32'd0;
      read_is_coef <= read_coef_range;
      read_error <= ~read_ok;
    end

  // Step 2 drives the read data channel.
  always @(posedge bus_clk or negedge bus_rst_n)
    if (!bus_rst_n)
      s_axi_rvalid <= 1'b0;
    else if (read_step2)
      s_axi_rvalid <= 1'b1;
    else if (s_axi_rready)
      s_axi_rvalid <= 1'b0;

  wire read_step2_clk;

  cg u_cg_read_step2 (
    .clk  (bus_clk),
    .en   (read_step2),
    .te   (scan_en),
    .gclk (read_step2_clk)
  );

  always @(posedge read_step2_clk or negedge bus_rst_n)
    if (!bus_rst_n) begin
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_rdata <= read_is_coef ? {16'd0, coef_read_data} : read_hold;
      s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end

endmodule
