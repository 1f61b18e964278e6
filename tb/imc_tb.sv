`timescale 1ns/1ps

module imc_tb;

  // LIMITS
  localparam longint LATENCY = 1024;
  localparam longint SLOT_CYCLES = 12;
  localparam longint FRAME_CYCLES = 96;
  localparam longint CLEAR_WAIT = 160;
  localparam int MAX_SLOTS = 8192;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_SEGMENTS = 16;
  localparam longint WATCHDOG_EDGES = 60000;

  // CLOCKS
  real period_ns = 7.35;
  logic clk = 1'b0;
  logic bus_clk = 1'b0;
  longint edge_count = 0;          // rising edges of clk so far

  // bus_clk rises with every odd edge of clk and falls with every even one.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      bus_clk = ~bus_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        bus_rst_n = 1'b0;
  logic        rx_valid = 1'b0;
  logic [15:0] rx_i [4];
  logic [15:0] rx_q [4];
  logic        chirp_start = 1'b0;
  logic        test_mode = 1'b0;
  wire  [15:0] out_i [4];
  wire  [15:0] out_q [4];
  wire  [3:0]  out_valid;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  wire  [17:0] scan_out;

  initial begin
    for (int n = 0; n < 4; n++) begin
      rx_i[n] = '0;
      rx_q[n] = '0;
    end
  end

  imc_top dut (
    .clk           (clk),
    .bus_clk       (bus_clk),
    .rst_n         (rst_n),
    .bus_rst_n     (bus_rst_n),
    .rx_valid      (rx_valid),
    .rx0_i         (rx_i[0]),
    .rx0_q         (rx_q[0]),
    .rx1_i         (rx_i[1]),
    .rx1_q         (rx_q[1]),
    .rx2_i         (rx_i[2]),
    .rx2_q         (rx_q[2]),
    .rx3_i         (rx_i[3]),
    .rx3_q         (rx_q[3]),
    .out0_i        (out_i[0]),
    .out0_q        (out_q[0]),
    .out0_valid    (out_valid[0]),
    .out1_i        (out_i[1]),
    .out1_q        (out_q[1]),
    .out1_valid    (out_valid[1]),
    .out2_i        (out_i[2]),
    .out2_q        (out_q[2]),
    .out2_valid    (out_valid[2]),
    .out3_i        (out_i[3]),
    .out3_q        (out_q[3]),
    .out3_valid    (out_valid[3]),
    .chirp_start   (chirp_start),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (18'd0),
    .scan_out      (scan_out)
  );

  // RUN SELECTION
  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  int    error_lines = 0;

  int    mismatches = 0;

  function automatic void fail(string text);
    errors++;
    if (error_lines < 40) begin
      error_lines++;
      $display("ERROR edge %0d: %s", edge_count, text);
    end
  endfunction

  int    late_outputs = 0;

  // Data and latency mismatches come in runs, so only the first few are printed.
  function automatic void fail_data(string text);
    errors++;
    mismatches++;
    if (mismatches <= 12)
      $display("ERROR edge %0d: %s", edge_count, text);
  endfunction

  function automatic void fail_latency(string text);
    errors++;
    late_outputs++;
    if (late_outputs <= 4)
      $display("ERROR edge %0d: %s", edge_count, text);
  endfunction

  // CASE DATA
  localparam logic [31:0] CASE_MAGIC = 32'h494D4331;
  localparam int HDR_SEGMENTS = 1;
  localparam int HDR_SLOTS = 2;
  localparam int HDR_EVENTS = 3;
  localparam int HDR_SEGMENT_BASE = 16;
  localparam int HDR_SEGMENT_WORDS = 16;
  localparam int SEG_FIRST = 0;
  localparam int SEG_SLOTS = 1;
  localparam int SEG_EN = 2;
  localparam int SEG_MU = 3;
  localparam int SEG_DELTA = 4;
  localparam int SEG_THR_ON = 5;
  localparam int SEG_THR_OFF = 6;
  localparam int SEG_CHIRP_CLR = 7;
  localparam int SEG_ADAPT_MODE = 8;
  localparam int SEG_SAT = 9;
  localparam int SEG_FIRST_EVENT = 10;
  localparam int SEG_EVENT_COUNT = 11;
  localparam int SEG_COEF_SET = 12;
  localparam int SEG_EMPTY = 13;
  localparam int SEG_FIRST_SAT_FRAME = 14;
  localparam int SEG_FIRST_ADAPT = 15;

  localparam logic [7:0] EVENT_STRAY = 8'd1;
  localparam logic [7:0] EVENT_CHIRP = 8'd2;

  logic [131:0] stimulus [MAX_SLOTS];   // {flags, i0, q0, i1, q1, i2, q2, i3, q3}
  logic [127:0] expected [MAX_SLOTS];   // {i0, q0, i1, q1, i2, q2, i3, q3}
  logic [31:0]  header [256];
  logic [63:0]  events [MAX_EVENTS];    // {kind, segment, 16'b0, edge offset from c0}
  logic [15:0]  coef_new [48];
  logic [3:0]   adapt_flags [MAX_FRAMES];   // model's flag per frame from lock, segments in turn

  function automatic logic [31:0] seg_word(int seg, int field);
    return header[HDR_SEGMENT_BASE + HDR_SEGMENT_WORDS * seg + field];
  endfunction

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/", name};
    $readmemh({base, ".hdr.hex"}, header);
    $readmemh({base, ".in.hex"}, stimulus);
    $readmemh({base, ".out.hex"}, expected);
    $readmemh({base, ".evt.hex"}, events);
    $readmemh({base, ".coef.hex"}, coef_new);
    $readmemh({base, ".adapt.hex"}, adapt_flags);
    if (header[0] !== CASE_MAGIC)
      fail({"case ", name, " not loaded"});
  endtask

  // STIMULUS
  typedef struct {
    longint due;
    longint rx_edge;
    int     index;
    int     seg;
    int     slot;
    bit     optional;
  } expect_t;

  expect_t pending [$];

  bit     seg_on = 1'b0;
  int     seg_id = 0;
  longint seg_c0 = 0;
  int     seg_first = 0;
  int     seg_slots = 0;        // slots still to be driven, may be cut short
  int     seg_event = 0;
  int     seg_event_end = 0;
  bit     background_on = 1'b0;
  longint background_next = 0;
  longint background_end = 0;
  longint strays [$];           // single strobes placed by a run, in edge order
  longint chirps [$];
  int     drops_driven = 0;     // strobes that the grid must not take
  int     empties_driven = 0;
  longint drop_edges [$];
  longint chirp_edges [$];
  longint empty_edges [$];
  longint count_from = 0;       // counters hold what is sampled from this edge on
  int     slots_driven = 0;

  function automatic longint event_offset(int index);
    return longint'($signed(events[index][31:0]));
  endfunction

  task automatic start_segment(int seg, longint c0, int slots);
    seg_id = seg;
    seg_c0 = c0;
    seg_first = int'(seg_word(seg, SEG_FIRST));
    seg_slots = slots;
    seg_event = int'(seg_word(seg, SEG_FIRST_EVENT));
    seg_event_end = seg_event + int'(seg_word(seg, SEG_EVENT_COUNT));
    seg_on = 1'b1;
  endtask

  // Drive on the falling edge for the next rising edge, which samples it.
  always @(negedge clk) begin
    automatic longint next_edge = edge_count + 1;
    automatic logic [131:0] word;

    rx_valid = 1'b0;
    chirp_start = 1'b0;
    for (int n = 0; n < 4; n++) begin
      rx_i[n] = 16'($urandom);
      rx_q[n] = 16'($urandom);
    end

    if (seg_on && next_edge >= seg_c0 && (next_edge - seg_c0) % SLOT_CYCLES == 0) begin
      automatic int slot = int'((next_edge - seg_c0) / SLOT_CYCLES);
      if (slot >= seg_slots) begin
        seg_on = 1'b0;
      end else begin
        automatic expect_t entry;
        word = stimulus[seg_first + slot];
        if (word[128]) begin
          rx_valid = 1'b1;
          for (int n = 0; n < 4; n++) begin
            rx_i[n] = word[127 - 32 * n -: 16];
            rx_q[n] = word[111 - 32 * n -: 16];
          end
        end else begin
          empties_driven++;
          empty_edges.push_back(next_edge);
        end
        slots_driven++;
        entry.due = next_edge + LATENCY;
        entry.rx_edge = next_edge;
        entry.index = seg_first + slot;
        entry.seg = seg_id;
        entry.slot = slot;
        entry.optional = 1'b0;
        pending.push_back(entry);
      end
    end

    while (seg_on && seg_event < seg_event_end && seg_c0 + event_offset(seg_event) <= next_edge) begin
      if (seg_c0 + event_offset(seg_event) == next_edge) begin
        if (events[seg_event][63:56] == EVENT_STRAY) begin
          if (rx_valid)
            fail("case places a stray strobe on a grid slot");
          rx_valid = 1'b1;
          drops_driven++;
        drop_edges.push_back(next_edge);
        end else if (events[seg_event][63:56] == EVENT_CHIRP) begin
          chirp_start = 1'b1;
          chirp_edges.push_back(next_edge);
        end
      end
      seg_event++;
    end

    if (background_on && next_edge == background_next) begin
      if (next_edge >= background_end) begin
        background_on = 1'b0;
      end else begin
        if (rx_valid)
          fail("background strobe meets a grid slot");
        rx_valid = 1'b1;
        drops_driven++;
        drop_edges.push_back(next_edge);
        background_next = background_next + SLOT_CYCLES;
      end
    end

    while (strays.size() > 0 && strays[0] <= next_edge) begin
      if (strays[0] == next_edge) begin
        if (rx_valid)
          fail("stray strobe meets a grid slot");
        rx_valid = 1'b1;
        drops_driven++;
        drop_edges.push_back(next_edge);
      end
      void'(strays.pop_front());
    end

    while (chirps.size() > 0 && chirps[0] <= next_edge) begin
      if (chirps[0] == next_edge)
        chirp_start = 1'b1;
      void'(chirps.pop_front());
    end
  end

  // OUTPUT CHECK
  bit     check_on = 1'b0;
  longint check_end = 64'h7FFF_FFFF_FFFF_FFFF;
  int     outputs_checked = 0;
  longint latency_low = 1 << 30;
  longint latency_high = -1;
  longint last_output [4];
  longint gap_high = 0;

  // Outputs due at or after this edge are in flight at a clear and never appear.
  task automatic discard_from(longint first_edge);
    expect_t kept [$];
    foreach (pending[k])
      if (pending[k].due < first_edge)
        kept.push_back(pending[k]);
    pending = kept;
  endtask

  // Where the specification leaves an edge or two open, an output may appear or not.
  task automatic optional_between(longint first_edge, longint last_edge);
    foreach (pending[k])
      if (pending[k].due >= first_edge && pending[k].due <= last_edge)
        pending[k].optional = 1'b1;
  endtask

  task automatic restart_gaps();
    for (int n = 0; n < 4; n++)
      last_output[n] = -1;
  endtask

  function automatic string slot_text(expect_t entry);
    return $sformatf("segment %0d slot %0d (rx edge %0d, due %0d)", entry.seg, entry.slot, entry.rx_edge, entry.due);
  endfunction

  always @(negedge clk) begin
    automatic longint next_edge = edge_count + 1;

    if (check_on && next_edge < check_end) begin
      while (pending.size() > 0 && pending[0].due + SLOT_CYCLES <= next_edge) begin
        if (!pending[0].optional)
          fail({"missed output of ", slot_text(pending[0])});
        void'(pending.pop_front());
      end

      if (out_valid !== 4'b0000 && out_valid !== 4'b1111)
        fail($sformatf("output valids differ between channels: %b", out_valid));

      if (out_valid !== 4'b0000) begin
        for (int n = 0; n < 4; n++)
          if (out_valid[n] === 1'b1) begin
            if (last_output[n] >= 0 && next_edge - last_output[n] > gap_high)
              gap_high = next_edge - last_output[n];
            last_output[n] = next_edge;
          end

        if (pending.size() == 0 || pending[0].due - next_edge >= SLOT_CYCLES) begin
          fail("output with no slot due");
        end else begin
          automatic expect_t entry = pending.pop_front();
          automatic longint latency = next_edge - entry.rx_edge;
          automatic logic [127:0] want = expected[entry.index];
          if (latency < latency_low)
            latency_low = latency;
          if (latency > latency_high)
            latency_high = latency;
          if (latency != LATENCY)
            fail_latency($sformatf("latency %0d for %s", latency, slot_text(entry)));
          for (int n = 0; n < 4; n++)
            if ({out_i[n], out_q[n]} !== want[127 - 32 * n -: 32])
              fail_data($sformatf("channel %0d of %s: expected %h %h, got %h %h", n, slot_text(entry),
                             want[127 - 32 * n -: 16], want[111 - 32 * n -: 16], out_i[n], out_q[n]));
          outputs_checked++;
        end
      end
    end
  end

  // AXI MASTER
  localparam int AXI_TIMEOUT = 64;        // bus cycles
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // A drive point is the falling edge of clk just after a rising edge of
  // bus_clk, a sample point the one just before the next.
  task automatic to_drive_point();
    @(negedge clk);
    while (edge_count % 2 == 0)
      @(negedge clk);
  endtask

  task automatic to_sample_point();
    @(negedge clk);
    while (edge_count % 2 == 1)
      @(negedge clk);
  endtask

  longint write_done_edge = 0;       // edge of the response handshake
  longint write_address_edge = 0;    // bus_clk edge that takes the write address
  longint write_data_edge = 0;       // bus_clk edge that takes the write data
  longint write_perform_edge = 0;    // bus_clk edge from which the response is valid
  longint read_done_edge = 0;
  longint read_accept_edge = 0;      // bus_clk edge that takes the read address

  // Every wait of the bench ends on a falling edge of clk, so a run that is
  // already at a drive point starts its access there, back to back.
  task automatic align_drive_point();
    if (clk !== 1'b0 || edge_count % 2 == 0)
      to_drive_point();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    int waited = 0;
    response = 2'bxx;
    align_drive_point();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!response_done && waited < AXI_TIMEOUT) begin
      automatic bit address_fire;
      automatic bit data_fire;
      automatic bit response_fire;
      to_sample_point();
      address_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      data_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      response_fire = s_axi_bvalid === 1'b1;
      if (address_fire)
        write_address_edge = edge_count + 1;
      if (data_fire)
        write_data_edge = edge_count + 1;
      if (response_fire && !(address_done && data_done))
        fail($sformatf("write response to %h before its request was taken", address));
      if (response_fire) begin
        response = s_axi_bresp;
        write_perform_edge = edge_count - 1;
      end
      to_drive_point();
      if (address_fire) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (response_fire) begin
        s_axi_bready = 1'b0;
        response_done = 1'b1;
        write_done_edge = edge_count;
      end
      waited++;
    end
    if (!response_done) begin
      fail($sformatf("write to %h not answered in %0d bus cycles", address, AXI_TIMEOUT));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    data = 'x;
    response = 2'bxx;
    align_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!data_done && waited < AXI_TIMEOUT) begin
      automatic bit address_fire;
      automatic bit data_fire;
      to_sample_point();
      address_fire = s_axi_arvalid && s_axi_arready === 1'b1;
      data_fire = s_axi_rvalid === 1'b1;
      if (address_fire)
        read_accept_edge = edge_count + 1;
      if (data_fire && !address_done)
        fail($sformatf("read data from %h before its address was taken", address));
      if (data_fire) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      to_drive_point();
      if (address_fire) begin
        s_axi_arvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        s_axi_rready = 1'b0;
        data_done = 1'b1;
        read_done_edge = edge_count;
      end
      waited++;
    end
    if (!data_done) begin
      fail($sformatf("read of %h not answered in %0d bus cycles", address, AXI_TIMEOUT));
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] want);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== want)
      fail($sformatf("write of %h to %h: response %b, expected %b", data, address, response, want));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask,
                             input logic [1:0] want_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== want_response)
      fail($sformatf("read of %h: response %b, expected %b", address, response, want_response));
    else if (want_response == OKAY && (data & mask) !== (want & mask))
      fail($sformatf("read of %h: %h, expected %h under mask %h", address, data, want, mask));
  endtask

  // No channel may take a transfer while the bus domain is held in reset.
  bit bus_reset_window = 1'b0;

  always @(negedge clk)
    if (bus_reset_window && edge_count % 2 == 0) begin
      if (s_axi_awvalid && s_axi_awready !== 1'b0)
        fail("write address taken during bus reset");
      if (s_axi_wvalid && s_axi_wready !== 1'b0)
        fail("write data taken during bus reset");
      if (s_axi_arvalid && s_axi_arready !== 1'b0)
        fail("read address taken during bus reset");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("response during bus reset");
    end

  // WATCHDOG
  always @(negedge clk)
    if (edge_count > WATCHDOG_EDGES) begin
      $display("ERROR edge %0d: watchdog", edge_count);
      $display("BENCH FAIL");
      $finish;
    end

  // FINISH
  task automatic finish_run();
    $display("run %s: %0d outputs checked, %0d slots driven, %0d empty, %0d dropped strobes",
             test_name, outputs_checked, slots_driven, empties_driven, drops_driven);
    if (outputs_checked == 0)
      fail("no output was checked");
    if (latency_high >= 0)
      $display("FIGURE latency_cycles %0d", latency_high);
    if (latency_low != latency_high && latency_high >= 0)
      fail($sformatf("latency varies from %0d to %0d", latency_low, latency_high));
    $display("FIGURE sample_interval_cycles %0d", gap_high);
    if (adapt_reads > 0)
      $display("STATUS.ADAPT checked in %0d reads", adapt_reads);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors: %0d data mismatches, %0d outputs off the latency", errors, mismatches, late_outputs);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_DELTA = 12'h008;
  localparam logic [11:0] REG_THR_ON = 12'h00C;
  localparam logic [11:0] REG_THR_OFF = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_EVENTS = 12'h018;
  localparam logic [11:0] REG_DROP_CNT = 12'h01C;
  localparam logic [11:0] REG_EMPTY_CNT = 12'h020;
  localparam logic [11:0] REG_CHIRP_CNT = 12'h024;
  localparam logic [11:0] REG_RELOCK_CNT = 12'h028;
  localparam logic [11:0] REG_COEF = 12'h100;
  localparam logic [11:0] REG_UNMAPPED = 12'hFFC;

  localparam int CTRL_RUN = 0;
  localparam int CTRL_EN = 1;
  localparam int CTRL_ADAPT_MODE = 2;
  localparam int CTRL_CHIRP_CLR = 4;
  localparam int CTRL_MU = 8;

  localparam int EVENT_RELOCK = 0;
  localparam int EVENT_SAT = 1;
  localparam int EVENT_DROP = 2;
  localparam int EVENT_EMPTY = 3;

  localparam int STATUS_ADAPT = 2;

  localparam logic [31:0] ID_VALUE = 32'h494D_4301;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0403;
  localparam logic [31:0] DELTA_RESET = 32'd4096;
  localparam logic [31:0] THR_ON_RESET = 32'd65536;
  localparam logic [31:0] THR_OFF_RESET = 32'd16384;

  localparam int RESET_BUS_CYCLES = 2;            // 29.4 ns, the specification's minimum

  // SEQUENCE TASKS
  function automatic logic [31:0] ctrl_word(int seg, bit run);
    logic [31:0] word = '0;
    word[CTRL_RUN] = run;
    word[CTRL_EN] = seg_word(seg, SEG_EN)[0];
    word[CTRL_CHIRP_CLR] = seg_word(seg, SEG_CHIRP_CLR)[0];
    word[CTRL_ADAPT_MODE +: 2] = seg_word(seg, SEG_ADAPT_MODE)[1:0];
    word[CTRL_MU +: 4] = seg_word(seg, SEG_MU)[3:0];
    return word;
  endfunction

  // Return at the falling edge just before edge, where the drive for it is set.
  task automatic wait_edge(longint target);
    while (edge_count + 1 < target)
      @(negedge clk);
  endtask

  task automatic wait_slot(int slot);
    wait_edge(seg_c0 + SLOT_CYCLES * slot);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    bus_rst_n = 1'b0;
    repeat (2 * RESET_BUS_CYCLES + 2) @(negedge clk);
    to_drive_point();
    rst_n = 1'b1;
    bus_rst_n = 1'b1;
    check_on = 1'b1;
    restart_gaps();
    repeat (4)
      to_drive_point();
  endtask

  task automatic configure(int seg);
    write_expect(REG_CTRL, ctrl_word(seg, 1'b0), OKAY);
    write_expect(REG_DELTA, seg_word(seg, SEG_DELTA), OKAY);
    write_expect(REG_THR_ON, seg_word(seg, SEG_THR_ON), OKAY);
    write_expect(REG_THR_OFF, seg_word(seg, SEG_THR_OFF), OKAY);
  endtask

  // Start the segment on the first strobe that the clear lets the grid take.
  // Start the segment on a strobe that many edges after the earliest lock.
  task automatic run_segment_after_clear(int seg, longint clear_start, int slots, longint margin = 12);
    start_segment(seg, clear_start + CLEAR_WAIT + margin, slots);
    restart_gaps();
  endtask

  // A clear starts at the clk edge after the bus_clk edge that performs the write.
  task automatic start_run(int seg, int slots);
    write_expect(REG_CTRL, ctrl_word(seg, 1'b1), OKAY);
    run_segment_after_clear(seg, write_perform_edge + 1, slots);
  endtask

  task automatic wait_segment_end();
    while (seg_on)
      @(negedge clk);
  endtask

  task automatic end_checks_at_segment_end();
    wait_segment_end();
    check_end = edge_count + 1;
  endtask

  // A strobe sampled at edge X reaches the counters at X + 1, and a read
  // decided at edge D returns the value from before D.
  function automatic int count_until(ref longint edges [$], input longint decide_edge);
    int count = 0;
    foreach (edges[k])
      if (edges[k] >= count_from && edges[k] <= decide_edge - 2)
        count++;
    return count > 65535 ? 65535 : count;
  endfunction

  task automatic check_counter(input logic [11:0] address, input string name, ref longint edges [$]);
    logic [31:0] data;
    logic [1:0] response;
    int want;
    axi_read(address, data, response);
    want = count_until(edges, read_accept_edge + 2);
    if (response !== OKAY)
      fail({name, " read refused"});
    else if (data[15:0] !== 16'(want))
      fail($sformatf("%s reads %0d, expected %0d (read decided at edge %0d)", name, data[15:0], want,
                     read_accept_edge + 2));
  endtask

  function automatic int segment_slots(int seg);
    return int'(seg_word(seg, SEG_SLOTS));
  endfunction

  // SAT is checked where the model leaves no doubt, a frame or more from its first flag.
  task automatic check_sat(int seg);
    logic [31:0] data;
    logic [1:0] response;
    longint frame_now;
    longint first = longint'(seg_word(seg, SEG_FIRST_SAT_FRAME));
    axi_read(REG_EVENTS, data, response);
    frame_now = (read_done_edge - seg_c0) / FRAME_CYCLES;
    if (response !== OKAY)
      fail("EVENTS read refused");
    else if (seg_word(seg, SEG_SAT) != 0 && first + 2 <= frame_now) begin
      if (data[EVENT_SAT] !== 1'b1)
        fail($sformatf("EVENTS.SAT clear in frame %0d, model saturates in frame %0d", frame_now, first));
    end else if (seg_word(seg, SEG_SAT) == 0 || first >= frame_now + 2) begin
      if (data[EVENT_SAT] !== 1'b0)
        fail($sformatf("EVENTS.SAT set in frame %0d, model first saturates in frame %0d", frame_now,
                       seg_word(seg, SEG_SAT) != 0 ? first : -1));
    end
  endtask

  // The first saturation of a segment falls in the partition's frame F, which
  // runs from edge c0 + 96F + 2. Slot 7's tap writes reach three edges into
  // the next frame, and one slot is allowed for the registers from sts_sat to
  // EVENTS, which the specification does not count.
  localparam longint SAT_MARGIN = 3 + SLOT_CYCLES;

  task automatic check_sat_frame(int seg);
    logic [31:0] data;
    logic [1:0] response;
    longint first = longint'(seg_word(seg, SEG_FIRST_SAT_FRAME));
    longint frame_start = seg_c0 + FRAME_CYCLES * first + 2;
    longint decide;
    if (seg_word(seg, SEG_SAT) == 0) begin
      fail($sformatf("case segment %0d does not saturate", seg));
      return;
    end
    wait_edge(frame_start - 8);
    axi_read(REG_EVENTS, data, response);
    decide = read_accept_edge + 2;
    if (decide > frame_start)
      fail($sformatf("bench timing: EVENTS read decided at edge %0d, after frame %0d starts", decide, first));
    else if (response !== OKAY || data[EVENT_SAT] !== 1'b0)
      fail($sformatf("EVENTS.SAT reads %b before frame %0d, the model's first saturating frame", data[EVENT_SAT],
                     first));
    wait_edge(frame_start + FRAME_CYCLES + SAT_MARGIN - 2);
    axi_read(REG_EVENTS, data, response);
    decide = read_accept_edge + 2;
    if (decide < frame_start + FRAME_CYCLES + SAT_MARGIN)
      fail($sformatf("bench timing: EVENTS read decided at edge %0d, before frame %0d is over", decide, first));
    else if (response !== OKAY || data[EVENT_SAT] !== 1'b1)
      fail($sformatf("EVENTS.SAT still clear after frame %0d, the model's first saturating frame", first));
  endtask

  // STATUS.ADAPT shows the flag of the current frame, loaded at the
  // boundary edge c0 + 96f. A read decided at edge D sees it when D - 1 is
  // at or after that edge.
  int adapt_reads = 0;

  task automatic check_adapt(int seg);
    logic [31:0] data;
    logic [1:0] response;
    longint decide;
    longint frame;
    axi_read(REG_STATUS, data, response);
    decide = read_accept_edge + 2;
    if (decide - 1 < seg_c0)
      return;
    frame = (decide - 1 - seg_c0) / FRAME_CYCLES;
    if (response !== OKAY)
      fail("STATUS read refused");
    else if (data[STATUS_ADAPT] !== adapt_flags[int'(seg_word(seg, SEG_FIRST_ADAPT)) + int'(frame)][0])
      fail($sformatf("STATUS.ADAPT reads %b in frame %0d (read decided at edge %0d), model %0d", data[STATUS_ADAPT],
                     frame, decide, adapt_flags[int'(seg_word(seg, SEG_FIRST_ADAPT)) + int'(frame)][0]));
    adapt_reads++;
  endtask

  // One read every 101 edges walks through every phase of the frame.
  task automatic check_adapt_until(int seg, int last_slot);
    while (edge_count + 101 < seg_c0 + SLOT_CYCLES * last_slot) begin
      wait_edge(edge_count + 101);
      check_adapt(seg);
    end
  endtask

  // Stop in mid-frame at the given phase of the top's grid.
  task automatic stop_run_at_phase(int phase);
    longint frame_edge = seg_c0 + FRAME_CYCLES * ((edge_count - seg_c0) / FRAME_CYCLES + 1);
    wait_edge(frame_edge + phase - 4);
    write_expect(REG_CTRL, ctrl_word(seg_id, 1'b0), OKAY);
    optional_between(write_perform_edge, write_perform_edge + 2);
    discard_from(write_perform_edge + 3);
    cut_stream_before(write_perform_edge);
  endtask

  // RUNS
  task automatic run_workload();
    load_case("workload");
    power_on();
    configure(0);
    start_run(0, segment_slots(0));
    wait_slot(segment_slots(0) - 30);
    check_counter(REG_DROP_CNT, "DROP_CNT", drop_edges);
    check_counter(REG_EMPTY_CNT, "EMPTY_CNT", empty_edges);
    read_expect(REG_STATUS, 32'h3, 32'hB, OKAY);
    check_sat(0);
    end_checks_at_segment_end();
  endtask

  task automatic run_chirp();
    load_case("chirp");
    power_on();
    configure(0);
    start_run(0, segment_slots(0));
    wait_slot(segment_slots(0) - 30);
    check_counter(REG_CHIRP_CNT, "CHIRP_CNT", chirp_edges);
    end_checks_at_segment_end();
  endtask

  task automatic run_offgrid();
    int drops_before;
    load_case("offgrid");
    power_on();
    configure(0);
    write_expect(REG_CTRL, ctrl_word(0, 1'b1), OKAY);
    strays.push_back(write_perform_edge + 1 + 20);
    strays.push_back(write_perform_edge + 1 + 101);
    strays.push_back(write_perform_edge + CLEAR_WAIT);
    run_segment_after_clear(0, write_perform_edge + 1, segment_slots(0), 0);
    wait_slot(segment_slots(0) - 30);
    check_counter(REG_DROP_CNT, "DROP_CNT", drop_edges);
    check_counter(REG_EMPTY_CNT, "EMPTY_CNT", empty_edges);
    read_expect(REG_EVENTS, 32'hC, 32'hC, OKAY);
    end_checks_at_segment_end();
  endtask

  // Full-scale samples saturate the synthesis. After a stop in mid-frame the
  // second segment saturates taps, errors and the inverse rotation, with the
  // detector turning adaptation on and off. The third drives every part of
  // the error to both of its limits.
  task automatic run_fullscale();
    load_case("fullscale");
    power_on();
    configure(0);
    start_run(0, segment_slots(0));
    check_sat_frame(0);
    wait_slot(segment_slots(0) - 30);
    check_sat(0);
    stop_run_at_phase(53);
    write_expect(REG_EVENTS, 32'd1 << EVENT_SAT, OKAY);
    read_expect(REG_EVENTS, 0, 32'd1 << EVENT_SAT, OKAY);
    configure(1);
    start_run(1, segment_slots(1));
    check_sat_frame(1);
    check_adapt_until(1, segment_slots(1) - 30);
    wait_segment_end();
    stop_run();
    write_expect(REG_EVENTS, 32'd1 << EVENT_SAT, OKAY);
    configure(2);
    start_run(2, segment_slots(2));
    check_sat_frame(2);
    end_checks_at_segment_end();
    if (adapt_reads < 20)
      fail($sformatf("only %0d STATUS.ADAPT reads", adapt_reads));
  endtask

  // The clear drops outputs in flight, and those due within two edges of the
  // write may still appear.
  task automatic stop_run();
    write_expect(REG_CTRL, ctrl_word(seg_id, 1'b0), OKAY);
    optional_between(write_perform_edge, write_perform_edge + 2);
    discard_from(write_perform_edge + 3);
    cut_stream_before(write_perform_edge);
  endtask

  // Relock: the stream moves by 11 cycles, and a stray strobe follows the clear.
  function automatic longint background_at_or_after(longint first_edge);
    longint strobe = background_next;
    while (strobe < first_edge)
      strobe = strobe + SLOT_CYCLES;
    return strobe;
  endfunction

  task automatic relock_clear(longint decision);
    wait_edge(decision + 1);
    discard_from(decision + 1);
  endtask

  task automatic run_relock();
    longint decision;
    longint wait_end;
    longint lock_edge;
    load_case("relock");
    power_on();
    configure(0);
    start_run(0, segment_slots(0));
    background_next = seg_c0 + SLOT_CYCLES * (segment_slots(0) - 8) + 11;
    background_end = 64'h7FFF_FFFF_FFFF_FFFF;
    background_on = 1'b1;

    decision = seg_c0 + SLOT_CYCLES * (segment_slots(0) - 1);
    relock_clear(decision);
    wait_end = decision + 1 + CLEAR_WAIT;
    lock_edge = wait_end;
    if (background_at_or_after(wait_end) == lock_edge)
      fail("bench timing: a moved strobe falls on the stray");
    start_segment(1, lock_edge, segment_slots(1));

    decision = lock_edge + SLOT_CYCLES * (segment_slots(1) - 1);
    relock_clear(decision);
    wait_end = decision + 1 + CLEAR_WAIT;
    lock_edge = background_at_or_after(wait_end);
    background_end = lock_edge;
    start_segment(2, lock_edge, segment_slots(2));
    restart_gaps();

    wait_slot(segment_slots(2) - 30);
    read_expect(REG_EVENTS, 32'd1 << EVENT_RELOCK, 32'd1 << EVENT_RELOCK, OKAY);
    read_expect(REG_RELOCK_CNT, 2, 32'hFF, OKAY);
    check_counter(REG_EMPTY_CNT, "EMPTY_CNT", empty_edges);
    end_checks_at_segment_end();
  endtask

  // RESETS
  task automatic cut_stream_before(longint stop_edge);
    if (seg_on && stop_edge > seg_c0)
      seg_slots = int'((stop_edge - seg_c0 + SLOT_CYCLES - 1) / SLOT_CYCLES);
  endtask

  // The pin is first sampled low at assert_edge and high at release_edge.
  // Outputs stop after assert_edge + 1, the liveness flag falls at
  // assert_edge + 2 and rises at s = release_edge + 2.
  task automatic pulse_clk_reset(longint assert_edge, int bus_cycles, output longint clear_start);
    longint release_edge = assert_edge + 2 * bus_cycles;
    cut_stream_before(assert_edge - 2);
    wait_edge(assert_edge);
    rst_n = 1'b0;
    discard_from(assert_edge + 2);
    wait_edge(release_edge);
    rst_n = 1'b1;
    clear_start = release_edge + 2;
  endtask

  // Reads of a clk register run back to back across the reset, each judged
  // by the flag at the edge that decides it.
  task automatic probe_clk_register(longint assert_edge, longint clear_start, longint until_edge);
    logic [31:0] data;
    logic [1:0] response;
    while (edge_count < until_edge) begin
      longint decide;
      axi_read(REG_DROP_CNT, data, response);
      decide = read_accept_edge + 2;
      if (decide > assert_edge + 2 && decide <= clear_start) begin
        if (response !== SLVERR || data !== 32'd0)
          fail($sformatf("DROP_CNT read decided at edge %0d in rst_n: %h response %b, expected SLVERR and 0",
                         decide, data, response));
      end else if (response !== OKAY) begin
        fail($sformatf("DROP_CNT read decided at edge %0d outside rst_n: response %b", decide, response));
      end else if (decide > clear_start && data !== 32'd0) begin
        fail($sformatf("DROP_CNT reads %h after rst_n, expected 0", data));
      end
    end
  endtask

  task automatic run_reset_clk();
    int last;
    load_case("reset_clk");
    last = int'(header[HDR_SEGMENTS]) - 1;
    power_on();
    configure(0);
    start_run(0, segment_slots(0));
    for (int seg = 1; seg <= last; seg++) begin
      longint assert_edge;
      longint clear_start;
      longint perform;
      wait_slot(110);
      align_drive_point();
      perform = edge_count + 4;
      assert_edge = perform - 2 + seg;
      fork
        write_expect(REG_DELTA, seg_word(seg, SEG_DELTA), OKAY);
        pulse_clk_reset(assert_edge, RESET_BUS_CYCLES, clear_start);
        probe_clk_register(assert_edge, assert_edge + 2 * RESET_BUS_CYCLES + 2, assert_edge + 24);
      join
      if (write_perform_edge != perform)
        fail($sformatf("DELTA write performed at edge %0d, expected %0d", write_perform_edge, perform));
      count_from = clear_start;
      read_expect(REG_DELTA, seg_word(seg, SEG_DELTA), 32'hFFFF, OKAY);
      read_expect(REG_CTRL, ctrl_word(0, 1'b1), 32'hFFF, OKAY);
      check_counter(REG_EMPTY_CNT, "EMPTY_CNT", empty_edges);
      read_expect(REG_RELOCK_CNT, 0, 32'hFF, OKAY);
      if (seg == 1) begin
        strays.push_back(clear_start + CLEAR_WAIT - 1);
        run_segment_after_clear(seg, clear_start, segment_slots(seg), 0);
      end else begin
        run_segment_after_clear(seg, clear_start, segment_slots(seg));
      end
    end
    wait_slot(110);
    check_counter(REG_DROP_CNT, "DROP_CNT", drop_edges);
    check_end = edge_count + 1;
    test_mode_reset();
  endtask

  // Under test_mode the rst_n pin drives every reset of both domains and of
  // the partitions directly. After a pulse the bus registers read their reset
  // values and the partitions clear and report ready again.
  task automatic test_mode_reset();
    cut_stream_before(edge_count + 2);
    wait_edge(edge_count + 3);
    test_mode = 1'b1;
    rst_n = 1'b0;
    repeat (RESET_BUS_CYCLES)
      to_drive_point();
    rst_n = 1'b1;
    wait_edge(edge_count + CLEAR_WAIT + 20);
    read_expect(REG_DELTA, DELTA_RESET, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_STATUS, 32'h2, 32'h2, OKAY);
  endtask

  task automatic check_bus_reset_values();
    read_expect(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_DELTA, DELTA_RESET, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_THR_ON, THR_ON_RESET, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_THR_OFF, THR_OFF_RESET, 32'hFFFF_FFFF, OKAY);
  endtask

  // A read presented during the bus reset is taken exactly at the second
  // bus_clk edge after the synchronizer output rises.
  task automatic pulse_bus_reset(longint assert_edge, int bus_cycles, bit with_clk, output longint release_bus_edge);
    longint release_edge = assert_edge + 2 * bus_cycles;
    longint bus_edge = assert_edge + (assert_edge % 2 == 0 ? 1 : 0);
    logic [31:0] data;
    logic [1:0] response;
    cut_stream_before(assert_edge - 2);
    wait_edge(assert_edge);
    bus_rst_n = 1'b0;
    if (with_clk) begin
      rst_n = 1'b0;
      discard_from(assert_edge + 2);
    end else begin
      optional_between(bus_edge, bus_edge + 8);
      discard_from(bus_edge + 9);
    end
    release_bus_edge = release_edge + (release_edge % 2 == 0 ? 1 : 0);
    wait_edge(bus_edge + 3);
    bus_reset_window = 1'b1;
    fork
      begin
        wait_edge(release_edge);
        if (s_axi_rresp !== OKAY || s_axi_bresp !== OKAY || s_axi_rdata !== 32'd0 || s_axi_rvalid !== 1'b0 ||
            s_axi_bvalid !== 1'b0)
          fail($sformatf("AXI outputs in the bus reset: rvalid %b rresp %b rdata %h bvalid %b bresp %b",
                         s_axi_rvalid, s_axi_rresp, s_axi_rdata, s_axi_bvalid, s_axi_bresp));
        bus_rst_n = 1'b1;
        if (with_clk)
          rst_n = 1'b1;
        wait_edge(release_bus_edge + 4);
        bus_reset_window = 1'b0;
      end
      axi_read(REG_CTRL, data, response);
    join
    if (read_accept_edge != release_bus_edge + 6)
      fail($sformatf("read held through the bus reset taken at edge %0d, expected %0d", read_accept_edge,
                     release_bus_edge + 6));
    if (response !== OKAY || data !== CTRL_RESET)
      fail($sformatf("CTRL read across the bus reset: %h response %b, expected %h", data, response, CTRL_RESET));
  endtask

  task automatic run_reset_bus_or_both(bit with_clk);
    int last;
    load_case(with_clk ? "reset_both" : "reset_bus");
    last = int'(header[HDR_SEGMENTS]) - 1;
    power_on();
    configure(0);
    start_run(0, segment_slots(0));
    for (int seg = 1; seg <= last; seg++) begin
      longint release_bus_edge;
      longint perform;
      read_expect(REG_UNMAPPED, 32'd0, 32'hFFFF_FFFF, SLVERR);
      wait_slot(110);
      align_drive_point();
      perform = edge_count + 4;
      fork
        write_expect(REG_THR_ON, seg_word(0, SEG_THR_ON) + seg, OKAY);
        pulse_bus_reset(perform + seg, RESET_BUS_CYCLES, with_clk, release_bus_edge);
      join
      if (with_clk)
        count_from = release_bus_edge + 2;
      check_bus_reset_values();
      check_counter(REG_DROP_CNT, "DROP_CNT", drop_edges);
      check_counter(REG_EMPTY_CNT, "EMPTY_CNT", empty_edges);
      run_segment_after_clear(seg, release_bus_edge + 8, segment_slots(seg));
    end
    wait_slot(110);
    check_end = edge_count + 1;
  endtask

  // Coefficients: refused while running, then a new prototype while stopped.
  task automatic run_coef();
    logic [31:0] data;
    logic [1:0] response;
    load_case("coef");
    power_on();
    configure(0);
    start_run(0, segment_slots(0));
    wait_slot(100);
    axi_read(REG_COEF + 12'd20, data, response);
    write_expect(REG_COEF + 12'd20, ~data, SLVERR);
    read_expect(REG_COEF + 12'd20, data, 32'hFFFF, OKAY);
    wait_slot(segment_slots(0) - 20);
    write_expect(REG_CTRL, ctrl_word(0, 1'b0), OKAY);
    optional_between(write_perform_edge, write_perform_edge + 2);
    discard_from(write_perform_edge + 3);
    cut_stream_before(write_perform_edge);
    for (int index = 0; index < 48; index++)
      write_expect(REG_COEF + 12'(4 * index), {16'd0, coef_new[index]}, OKAY);
    for (int index = 0; index < 48; index++)
      read_expect(REG_COEF + 12'(4 * index), {16'd0, coef_new[index]}, 32'hFFFF, OKAY);
    configure(1);
    start_run(1, segment_slots(1));
    wait_slot(segment_slots(1) - 30);
    check_sat(1);
    end_checks_at_segment_end();
  endtask

  task automatic run_adapt();
    load_case("adapt");
    power_on();
    configure(0);
    start_run(0, segment_slots(0));
    check_adapt_until(0, segment_slots(0) - 30);
    end_checks_at_segment_end();
    if (adapt_reads < 20)
      fail($sformatf("only %0d STATUS.ADAPT reads", adapt_reads));
  endtask

  // AXI: responses, strobes, collisions. The case adapts in every frame, so
  // the thresholds are free to use as scratch registers.
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] other;
    logic [1:0] response;
    logic [1:0] other_response;
    load_case("axi");
    power_on();
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
    configure(0);
    start_run(0, segment_slots(0));

    read_expect(REG_UNMAPPED, 0, 0, SLVERR);
    write_expect(REG_UNMAPPED, 32'h1234_5678, SLVERR);
    read_expect(REG_COEF + 12'h0C0, 0, 0, SLVERR);
    write_expect(REG_COEF + 12'h0C0, 32'h1, SLVERR);
    write_expect(REG_COEF, 32'h1, SLVERR);

    write_expect(REG_THR_ON, 32'h1122_3344, OKAY);
    axi_write(REG_THR_ON, 32'hAABB_CCDD, 4'b0101, response);
    if (response !== OKAY)
      fail("strobed write refused");
    read_expect(REG_THR_ON, 32'h11BB_33DD, 32'hFFFF_FFFF, OKAY);
    axi_write(REG_THR_ON, 32'h5566_7788, 4'b1010, response);
    read_expect(REG_THR_ON, 32'h5566_7788 & 32'hFF00_FF00 | 32'h11BB_33DD & 32'h00FF_00FF, 32'hFFFF_FFFF, OKAY);
    axi_write(REG_THR_ON, 32'hFFFF_FFFF, 4'b0000, response);
    read_expect(REG_THR_ON, 32'h55BB_77DD, 32'hFFFF_FFFF, OKAY);

    for (int round = 0; round < 4; round++) begin
      write_expect(REG_THR_OFF, 32'h0100_0000 + round, OKAY);
      read_expect(REG_THR_OFF, 32'h0100_0000 + round, 32'hFFFF_FFFF, OKAY);
    end

    write_expect(REG_THR_OFF, 32'h0000_1111, OKAY);
    fork
      axi_write(REG_THR_OFF, 32'h0000_2222, 4'hF, other_response);
      axi_read(REG_THR_OFF, data, response);
    join
    if (other_response !== OKAY || response !== OKAY)
      fail("simultaneous read and write refused");
    if (write_address_edge != read_accept_edge || write_data_edge != read_accept_edge)
      fail($sformatf("read taken at edge %0d, write address at %0d and data at %0d, expected one edge",
                     read_accept_edge, write_address_edge, write_data_edge));
    if (data !== 32'h0000_1111)
      fail($sformatf("read meeting a write of THR_OFF returned %h, expected the old value 00001111", data));
    read_expect(REG_THR_OFF, 32'h0000_2222, 32'hFFFF_FFFF, OKAY);

    fork
      axi_read(REG_DELTA, data, response);
      axi_read(REG_CTRL, other, other_response);
    join

    write_while_response_waits();

    wait_slot(segment_slots(0) - 30);
    read_expect(REG_DROP_CNT, 0, 32'hFFFF, OKAY);
    end_checks_at_segment_end();
    clear_meets_event();
    clk_registers_in_reset();
  endtask

  // Three writes while the first response is held by bready low. The second
  // is taken at once but performed only after the response is taken, and the
  // third address waits until the second has been used.
  task automatic write_while_response_waits();
    longint first_edge;
    longint response_edge;
    logic [31:0] data;
    logic [1:0] response;
    write_expect(REG_THR_OFF, 32'h0000_0A0A, OKAY);
    write_expect(REG_THR_ON, 32'h0000_0C0C, OKAY);

    align_drive_point();
    s_axi_awaddr = REG_THR_OFF;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000_0B0B;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    to_sample_point();
    first_edge = edge_count + 1;
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
      fail("idle slave does not take a write at once");
    to_drive_point();
    s_axi_awaddr = REG_THR_OFF;
    s_axi_wdata = 32'h0000_0D0D;

    // second write, taken while the first is being performed
    to_sample_point();
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
      fail($sformatf("second write taken at edge %0d, before the first was used", edge_count + 1));
    to_drive_point();
    to_sample_point();
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY)
      fail($sformatf("first write response not valid from edge %0d", first_edge + 2));
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
      fail($sformatf("second write not taken at edge %0d, after the first was used", edge_count + 1));
    to_drive_point();
    s_axi_awaddr = REG_THR_ON;
    s_axi_wdata = 32'h0000_0E0E;

    // third write waits while the response is held
    fork
      axi_read(REG_THR_OFF, data, response);
      repeat (6) begin
        to_sample_point();
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
          fail("third write taken while the second waits for the first response");
        if (s_axi_bvalid !== 1'b1)
          fail("first write response dropped while bready is low");
        to_drive_point();
      end
    join
    if (response !== OKAY || data !== 32'h0000_0B0B)
      fail($sformatf("THR_OFF reads %h while the second write waits, expected 00000B0B", data));

    // take the first response, then the second, then the third
    s_axi_bready = 1'b1;
    to_sample_point();
    response_edge = edge_count + 1;
    to_drive_point();
    to_sample_point();
    if (s_axi_bvalid !== 1'b0)
      fail($sformatf("response still valid at edge %0d after its handshake", edge_count + 1));
    if (s_axi_awready !== 1'b0)
      fail($sformatf("third address taken at edge %0d, before the second write was used", edge_count + 1));
    to_drive_point();
    to_sample_point();
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY)
      fail($sformatf("second write not performed at edge %0d, the first after its response", response_edge + 2));
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
      fail($sformatf("third write not taken at edge %0d", edge_count + 1));
    to_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    to_sample_point();
    to_drive_point();
    to_sample_point();
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY)
      fail("third write not answered");
    to_drive_point();
    s_axi_bready = 1'b0;
    read_expect(REG_THR_OFF, 32'h0000_0D0D, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_THR_ON, 32'h0000_0E0E, 32'hFFFF_FFFF, OKAY);
  endtask

  // A W1C clear of RELOCK is performed from three edges before to three
  // after the relock decision d. Each trial locks on one strobe and lets eight
  // slots go empty. The clear acts at the clk edge after the performing edge,
  // and RELOCK is set at d + 1, where the set wins.
  task automatic clear_meets_event();
    longint decision = seg_c0 + SLOT_CYCLES * (segment_slots(0) + 7);
    longint offsets [$] = '{-3, -2, -1, 0, 1, 2, 3};
    longint offset;
    int pick = 0;
    while ((decision + offsets[pick]) % 2 == 0)
      pick++;
    offset = offsets[pick];
    offsets.delete(pick);
    forever begin
      logic [31:0] data;
      logic [1:0] response;
      longint perform = decision + offset;
      longint lock_edge;
      while (!(edge_count == perform - 4 && clk === 1'b0))
        @(negedge clk);
      axi_write(REG_EVENTS, 32'd1 << EVENT_RELOCK, 4'h1, response);
      if (response !== OKAY || write_perform_edge != perform)
        fail($sformatf("W1C of EVENTS: response %b performed at edge %0d, expected OKAY at %0d", response,
                       write_perform_edge, perform));
      wait_edge(decision + 40);
      axi_read(REG_EVENTS, data, response);
      if (data[EVENT_RELOCK] !== (perform <= decision))
        fail($sformatf("RELOCK reads %b after a clear performed at edge %0d, relock decision at %0d",
                       data[EVENT_RELOCK], perform, decision));
      if (offsets.size() == 0)
        break;
      offset = offsets.pop_front();
      lock_edge = decision + 1 + CLEAR_WAIT + 10;
      if ((lock_edge + 8 * SLOT_CYCLES + offset) % 2 == 0)
        lock_edge++;
      strays.push_back(lock_edge);
      decision = lock_edge + 8 * SLOT_CYCLES;
    end
  endtask

  // Registers of the clk domain refuse access while rst_n holds it.
  task automatic clk_registers_in_reset();
    wait_edge(edge_count + 3);
    rst_n = 1'b0;
    repeat (8)
      to_drive_point();
    read_expect(REG_DROP_CNT, 0, 0, SLVERR);
    write_expect(REG_EVENTS, 32'hFFFF_FFFF, SLVERR);
    read_expect(REG_DELTA, 32'h0, 0, OKAY);
    to_drive_point();
    rst_n = 1'b1;
    repeat (8)
      to_drive_point();
    read_expect(REG_DROP_CNT, 0, 32'hFFFF, OKAY);
  endtask

  task automatic no_test();
    fail({"no run named ", test_name});
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": run_workload();
      "chirp": run_chirp();
      "offgrid": run_offgrid();
      "fullscale": run_fullscale();
      "relock": run_relock();
      "reset_clk": run_reset_clk();
      "reset_bus": run_reset_bus_or_both(1'b0);
      "reset_both": run_reset_bus_or_both(1'b1);
      "axi": run_axi();
      "coef": run_coef();
      "adapt": run_adapt();
      default: no_test();
    endcase
    finish_run();
  end
endmodule
