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

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_write <= 7'd104;
      z_read <= 7'd84;
      frames <= 4'd0;
    end else if (clear || !run) begin
      z_write <= 7'd104;
      z_read <= 7'd84;
      frames <= 4'd0;
    end else begin
      if (z_valid)
        z_write <= z_write + 7'd1;
      if (read_slot)
        z_read <= z_read + 7'd1;
      if (phase == 7'd95 && frames != 4'd11)
        frames <= frames + 4'd1;
    end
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

  // Address and data are clocked only for an access. A read leaves the
  // synthesis output on the data pins, where the write enable ignores it.
  wire port_clk;

  cg u_cg_port (.clk(clk), .en(inv_valid || z_valid || read_slot || clear), .te(scan_en), .gclk(port_clk));

  always @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= 8'd0;
      mem_wdata <= 32'd0;
    end else if (clear) begin
      mem_addr <= 8'd0;
      mem_wdata <= 32'd0;
    end else begin
      mem_addr <= inv_valid ? {1'b0, block, inv_index} : (z_valid ? {1'b1, z_write} : {1'b1, z_read});
      mem_wdata <= inv_valid ? {inv_im, inv_re} : {z_im, z_re};
    end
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
