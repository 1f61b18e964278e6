// Output delay: synthesis samples held in the synthesis memory until their slot's fixed latency.
module chan_odly (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             clear,
  input             run,
  input      [6:0]  phase,
  input      [2:0]  block,
  input             inv_valid,     // rotated inverse output
  input      [3:0]  inv_index,
  input      [15:0] inv_re,
  input      [15:0] inv_im,
  input             z_valid,       // synthesis output
  input      [15:0] z_re,
  input      [15:0] z_im,
  output reg        mem_en,
  output reg        mem_wr,
  output reg [7:0]  mem_addr,
  output reg [31:0] mem_wdata,
  input      [31:0] mem_rdata,
  output reg        out_valid,
  output reg [15:0] out_i,
  output reg [15:0] out_q
);

  // POINTERS
  // Slot n presents z[n + 40]. The first frame after lock writes z[-24] and
  // reads z[-44], so both pointers advance by one per sample from there.
  reg [6:0] z_write;
  reg [6:0] z_read;
  reg [3:0] frames;              // frames since lock, held at 11

  wire read_slot = run && (phase == 7'd6 || phase == 7'd18 || phase == 7'd30 || phase == 7'd42 || phase == 7'd54 || phase == 7'd66 || phase == 7'd78 || phase == 7'd90);
  wire read_late = phase >= 7'd54;
  wire read_live = read_late ? frames >= 4'd10 : frames >= 4'd11;

  wire write_clk;
  wire read_clk;
  wire frames_clk;

  cg u_cg_write (.clk(clk), .en(clear || !run || z_valid), .te(scan_en), .gclk(write_clk));
  cg u_cg_read (.clk(clk), .en(clear || !run || read_slot), .te(scan_en), .gclk(read_clk));
  cg u_cg_frames (.clk(clk), .en(clear || !run || (phase == 7'd95 && frames != 4'd11)), .te(scan_en), .gclk(frames_clk));

  always @(posedge write_clk or negedge rst_n) begin
    if (!rst_n)
      z_write <= 7'd104;
    else if (clear || !run)
      z_write <= 7'd104;
    else
      z_write <= z_write + 7'd1;
  end

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      z_read <= 7'd84;
    else if (clear || !run)
      z_read <= 7'd84;
    else
      z_read <= z_read + 7'd1;
  end

  always @(posedge frames_clk or negedge rst_n) begin
    if (!rst_n)
      frames <= 4'd0;
    else if (clear || !run)
      frames <= 4'd0;
    else
      frames <= frames + 4'd1;
  end

  // PORT A
  // Inverse writes, delay writes and delay reads fall in phases 2, 0 and 1 mod 3.
  reg read_access;
  reg read_data;
  reg live_access;
  reg live_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_wr <= 1'b0;
      read_access <= 1'b0;
      read_data <= 1'b0;
      live_access <= 1'b0;
      live_data <= 1'b0;
    end else if (clear) begin
      mem_en <= 1'b0;
      mem_wr <= 1'b0;
      read_access <= 1'b0;
      read_data <= 1'b0;
      live_access <= 1'b0;
      live_data <= 1'b0;
    end else begin
      mem_en <= inv_valid || z_valid || read_slot;
      mem_wr <= inv_valid || z_valid;
      read_access <= read_slot;
      read_data <= read_access;
      live_access <= read_slot && read_live;
      live_data <= live_access;
    end
  end

  // The address is clocked only for an access and the data only for a
  // write, so the data pins hold through a read.
  wire port_clk;
  wire data_clk;

  cg u_cg_port (.clk(clk), .en(inv_valid || z_valid || read_slot || clear), .te(scan_en), .gclk(port_clk));
  cg u_cg_data (.clk(clk), .en(inv_valid || z_valid || clear), .te(scan_en), .gclk(data_clk));

  always @(posedge port_clk or negedge rst_n) begin
    if (!rst_n)
      mem_addr <= 8'd0;
    else if (clear)
      mem_addr <= 8'd0;
    else
      mem_addr <= inv_valid ? {1'b0, block, inv_index} : (z_valid ? {1'b1, z_write} : {1'b1, z_read});
  end

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n)
      mem_wdata <= 32'd0;
    else if (clear)
      mem_wdata <= 32'd0;
    else
      mem_wdata <= inv_valid ? {inv_im, inv_re} : {z_im, z_re};
  end

  // LANDING REGISTERS
  // The landing register is the output register, so the read data reach the
  // east pins from a flop at the macro's pins with no logic between.
  wire landed_clk;

  cg u_cg_landed (.clk(clk), .en(read_data || clear), .te(scan_en), .gclk(landed_clk));

  always @(posedge landed_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= 16'd0;
      out_q <= 16'd0;
    end else if (clear) begin
      out_i <= 16'd0;
      out_q <= 16'd0;
    end else begin
      out_i <= mem_rdata[15:0];
      out_q <= mem_rdata[31:16];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (clear)
      out_valid <= 1'b0;
    else
      out_valid <= read_data && live_data;
  end

endmodule
