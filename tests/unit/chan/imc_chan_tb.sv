// Stream testbench of one partition against the model's segment outputs.
`timescale 1ns/1ps
module imc_chan_tb;

  localparam SLOTS = 160;
  localparam START = 400;          // edge c0 of slot 0
  localparam LATENCY = 1020;

  reg         clk = 1'b0;
  reg         rst_n = 1'b1;
  reg  [15:0] rx_i = 16'd0;
  reg  [15:0] rx_q = 16'd0;
  reg         rx_valid = 1'b0;
  reg         smp_acc = 1'b0;
  reg         smp_zero = 1'b0;
  reg         frm_start = 1'b0;
  reg         clr = 1'b0;
  reg         adapt = 1'b0;
  reg         tap_clr = 1'b0;
  reg  [15:0] coef_ana = 16'd0;
  reg  [15:0] coef_syn = 16'd0;
  reg         cfg_en = 1'b0;
  reg  [3:0]  cfg_mu = 4'd0;
  reg  [15:0] cfg_delta = 16'd0;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire        out_valid;
  wire [31:0] nrg_data;
  wire        nrg_valid;
  wire        sts_ready;
  wire        sts_sat;
  wire [3:0]  scan_out;

  reg  [35:0] samples [0:SLOTS-1];
  reg  [31:0] expected [0:SLOTS-1];
  reg  [31:0] energies [0:SLOTS/8-1];
  reg  [15:0] coefs [0:47];
  reg  [23:0] controls [0:39];     // tap_clr, adapt, cfg_en, cfg_mu, cfg_delta per frame
  reg  [1023:0] folder;
  integer     edge_count = 0;
  integer     errors = 0;
  integer     outputs = 0;
  integer     blocks = 0;
  integer     next_edge;
  integer     slot;
  integer     phase;
  integer     frame;
  integer     control_frame;

  always #3.675 clk = ~clk;

  imc_chan dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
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
    .out_i     (out_i),
    .out_q     (out_q),
    .out_valid (out_valid),
    .nrg_data  (nrg_data),
    .nrg_valid (nrg_valid),
    .sts_ready (sts_ready),
    .sts_sat   (sts_sat),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  initial begin
    #1 rst_n = 1'b0;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/chan/vec";
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/out.hex"}, expected);
    $readmemh({folder, "/nrg.hex"}, energies);
    $readmemh({folder, "/ctl.hex"}, controls);
    $readmemh({folder, "/coef.hex"}, coefs);

    // Unknown vectors would match the unknown outputs they produce.
    if ((^samples[SLOTS-1]) === 1'bx || (^expected[SLOTS-1]) === 1'bx || (^energies[SLOTS/8-1]) === 1'bx ||
        (^controls[39]) === 1'bx || (^coefs[47]) === 1'bx) begin
      $display("ERROR: vectors in %0s incomplete", folder);
      $display("BENCH FAIL");
      $finish;
    end
    {tap_clr, adapt, cfg_en, cfg_mu, cfg_delta} = controls[0][22:0];
  end

  // STIMULUS
  // Inputs change after the falling edge and are captured at the next rising edge.
  always @(posedge clk)
    edge_count <= edge_count + 1;

  always @(negedge clk) begin
    next_edge = edge_count + 1;
    rst_n <= next_edge > 5;
    rx_valid <= 1'b0;
    smp_acc <= 1'b0;
    smp_zero <= 1'b0;
    frm_start <= 1'b0;
    coef_ana <= 16'd0;
    coef_syn <= 16'd0;
    if (next_edge >= START && (next_edge - START) % 12 == 0) begin
      slot = (next_edge - START) / 12;
      if (slot < SLOTS) begin
        rx_valid <= !samples[slot][32];
        rx_i <= samples[slot][15:0];
        rx_q <= samples[slot][31:16];
      end else begin
        rx_i <= $random;
        rx_q <= $random;
      end
    end
    if (next_edge >= START + 2 && (next_edge - START - 2) % 12 == 0) begin
      slot = (next_edge - START - 2) / 12;
      smp_acc <= 1'b1;
      smp_zero <= slot >= SLOTS || samples[slot][32];
      frm_start <= slot % 8 == 0;
    end
    if (next_edge >= START + 2) begin
      phase = (next_edge - START - 2) % 96;
      if (phase < 48)
        coef_ana <= coefs[(phase / 3) + 16 * (phase % 3)];
      else
        coef_syn <= coefs[(phase - 48) / 6 + 8 * ((phase - 48) % 6)];
    end
    if (next_edge > START && (next_edge - START - 1) % 96 == 0) begin
      control_frame = (next_edge - START - 1) / 96;
      if (control_frame < 40)
        {tap_clr, adapt, cfg_en, cfg_mu, cfg_delta} <= controls[control_frame][22:0];
    end
  end

  // CHECKS
  always @(negedge clk) begin
    if (edge_count > 5 && edge_count < START - 200 && !sts_ready && edge_count > 200) begin
      $display("ERROR: sts_ready low at edge %0d", edge_count);
      errors = errors + 1;
    end
    if (out_valid) begin
      if (edge_count + 1 < START + LATENCY || (edge_count + 1 - START - LATENCY) % 12 != 0) begin
        $display("ERROR: out_valid at edge %0d, off the slot grid", edge_count);
        errors = errors + 1;
      end else begin
        slot = (edge_count + 1 - START - LATENCY) / 12;
        if (slot < SLOTS) begin
          if ({out_q, out_i} !== expected[slot]) begin
            $display("ERROR: slot %0d output %h, expected %h", slot, {out_q, out_i}, expected[slot]);
            errors = errors + 1;
          end
          outputs = outputs + 1;
        end
      end
    end
    if (nrg_valid) begin
      phase = (edge_count - START - 2) % 96;
      frame = (edge_count - START - 2) / 96;
      if (phase > 88) begin
        $display("ERROR: nrg_valid in phase %0d", phase);
        errors = errors + 1;
      end
      if (frame >= 1 && frame <= SLOTS / 8) begin
        if (nrg_data !== energies[frame - 1]) begin
          $display("ERROR: block %0d energy %h, expected %h", frame - 1, nrg_data, energies[frame - 1]);
          errors = errors + 1;
        end
        blocks = blocks + 1;
      end else if (frame == 0 && nrg_data !== 32'd0) begin
        $display("ERROR: block -1 energy %h", nrg_data);
        errors = errors + 1;
      end
    end
  end

  // END OF RUN
  initial begin
    wait (edge_count == START + LATENCY + 12 * SLOTS + 24);
    @(negedge clk);
    if (outputs != SLOTS) begin
      $display("ERROR: %0d outputs of %0d", outputs, SLOTS);
      errors = errors + 1;
    end
    if (blocks != SLOTS / 8) begin
      $display("ERROR: %0d energies of %0d", blocks, SLOTS / 8);
      errors = errors + 1;
    end
    $display("slots %0d, energies %0d, errors %0d", outputs, blocks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
