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
  localparam longint WATCHDOG_EDGES = 120000;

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
  localparam int HDR_SKIPS = 8;           // the model's skipped updates of channels 0 to 3
  localparam int HDR_TAPS_HIGH = 12;      // the model's fewest nonzero writes of one of taps 4 to 7, by channel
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
  logic [3:0]   sat_channels [MAX_FRAMES];  // channels whose partition saturates, indexed as adapt_flags
  logic [3:0]   frame_controls [MAX_FRAMES];   // {cfg_en, tap_clr}, indexed as adapt_flags

  // A patched copy of the bench names its own cases with +cases=FOLDER/.
  string case_dir = "tests/cases/";

  // Checks of tap_clr and cfg_en at the partition ports
  bit controls_check_on = 1'b0;
  int controls_checked = 0;
  int tap_clr_seen = 0;

  bit taps_count_on = 1'b0;        // count the second lane's tap writes

  function automatic logic [31:0] seg_word(int seg, int field);
    return header[HDR_SEGMENT_BASE + HDR_SEGMENT_WORDS * seg + field];
  endfunction

  task automatic load_case(string name);
    string base;
    base = {case_dir, name};
    $readmemh({base, ".hdr.hex"}, header);
    $readmemh({base, ".in.hex"}, stimulus);
    $readmemh({base, ".out.hex"}, expected);
    $readmemh({base, ".evt.hex"}, events);
    $readmemh({base, ".coef.hex"}, coef_new);
    $readmemh({base, ".adapt.hex"}, adapt_flags);
    $readmemh({base, ".sat.hex"}, sat_channels);
    $readmemh({base, ".clr.hex"}, frame_controls);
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
    report_release_2_1();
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
  localparam logic [11:0] REG_CH_MASK = 12'h02C;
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

  localparam logic [31:0] ID_VALUE = 32'h494D_4304;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0403;
  localparam logic [31:0] DELTA_RESET = 32'd4096;
  localparam logic [31:0] THR_ON_RESET = 32'd65536;
  localparam logic [31:0] THR_OFF_RESET = 32'd16384;
  localparam logic [31:0] CH_MASK_RESET = 32'h0000_000F;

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
    taps_count_on = 1'b1;
    start_run(0, segment_slots(0));
    wait_slot(segment_slots(0) - 30);
    check_counter(REG_DROP_CNT, "DROP_CNT", drop_edges);
    check_counter(REG_EMPTY_CNT, "EMPTY_CNT", empty_edges);
    read_expect(REG_STATUS, 32'h3, 32'hB, OKAY);
    check_sat(0);
    end_checks_at_segment_end();
    taps_count_on = 1'b0;
    check_upper_taps();
  endtask

  task automatic run_chirp();
    load_case("chirp");
    power_on();
    controls_check_on = 1'b1;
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
  // the error to both of its limits. The fourth has references of a few LSB,
  // so the update terms of both lanes pass the shifter's clamp.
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
    wait_segment_end();
    stop_run();
    write_expect(REG_EVENTS, 32'd1 << EVENT_SAT, OKAY);
    configure(3);
    start_run(3, segment_slots(3));
    check_sat_frame(3);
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
    logic [1:0] response;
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
    // A clear whose strobe leaves out byte 0 is answered and clears nothing.
    axi_write(REG_EVENTS, 32'd1 << EVENT_RELOCK, 4'hE, response);
    if (response !== OKAY)
      fail("EVENTS write without the strobe of byte 0 refused");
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
        mask_write_after_clk_reset(seg, perform, assert_edge + 2 * RESET_BUS_CYCLES + 2);
      join
      if (write_perform_edge != perform)
        fail($sformatf("DELTA write performed at edge %0d, expected %0d", write_perform_edge, perform));
      count_from = clear_start;
      read_expect(REG_DELTA, seg_word(seg, SEG_DELTA), 32'hFFFF, OKAY);
      read_expect(REG_CTRL, ctrl_word(0, 1'b1), 32'hFFF, OKAY);
      check_mask();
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
    read_expect(REG_CH_MASK, CH_MASK_RESET, 32'hFFFF_FFFF, OKAY);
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
      mask_clear_before_bus_reset();
      read_expect(REG_UNMAPPED, 32'd0, 32'hFFFF_FFFF, SLVERR);
      wait_slot(110);
      align_drive_point();
      perform = edge_count + 4;
      fork
        write_expect(REG_THR_ON, seg_word(0, SEG_THR_ON) + seg, OKAY);
        pulse_bus_reset(perform + seg, RESET_BUS_CYCLES, with_clk, release_bus_edge);
        mask_write_through_bus_reset(perform + seg, RESET_BUS_CYCLES);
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

  // CHANNEL MASK
  localparam int HDR_WRITES = 4;
  localparam int MAX_WRITES = 64;
  localparam int MASK_CLK_RESET_CYCLES = 16;      // room for CH_MASK accesses inside rst_n

  logic [95:0] writes [MAX_WRITES];   // {segment, strobe, address, edge offset from c0, data}
  int          write_count = 0;
  int          next_write = 0;
  logic [3:0]  mask_now = 4'hF;       // CH_MASK as the bench has left it

  function automatic int write_segment(int index);
    return int'(writes[index][95:88]);
  endfunction

  // A negative offset marks a write performed before the segment locks.
  function automatic longint write_offset(int index);
    return longint'($signed(writes[index][63:32]));
  endfunction

  task automatic check_mask();
    read_expect(REG_CH_MASK, {28'd0, mask_now}, 32'hFFFF_FFFF, OKAY);
  endtask

  task automatic load_writes(string name);
    $readmemh({case_dir, name, ".wr.hex"}, writes);
    write_count = int'(header[HDR_WRITES]);
    if (write_count == 0 || write_count > MAX_WRITES)
      fail($sformatf("case %s has %0d register writes", name, write_count));
  endtask

  // Every CH_MASK write meets a read of CH_MASK at the same edge, which must
  // return the mask from before the write.
  task automatic write_mask(input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] old_mask;
    logic [1:0] response;
    logic [1:0] read_response;
    fork
      axi_write(REG_CH_MASK, data, strobe, response);
      axi_read(REG_CH_MASK, old_mask, read_response);
    join
    if (write_address_edge != read_accept_edge || write_data_edge != read_accept_edge)
      fail($sformatf("CH_MASK read taken at edge %0d, write address at %0d and data at %0d, expected one edge",
                     read_accept_edge, write_address_edge, write_data_edge));
    if (response !== OKAY || read_response !== OKAY)
      fail($sformatf("CH_MASK write response %b, read response %b, expected OKAY", response, read_response));
    else if (old_mask !== {28'd0, mask_now})
      fail($sformatf("read meeting a CH_MASK write returned %h, expected the old mask %h", old_mask, mask_now));
    if (strobe[0])
      mask_now = data[3:0];
  endtask

  task automatic perform_write(int index);
    logic [11:0] address = writes[index][75:64];
    logic [3:0] strobe = writes[index][83:80];
    logic [31:0] data = writes[index][31:0];
    longint perform = seg_c0 + write_offset(index);
    logic [1:0] response;
    if (write_offset(index) >= 0) begin
      if (perform % 2 == 0 || edge_count + 4 > perform) begin
        fail($sformatf("bench timing: write %0d cannot be performed at edge %0d", index, perform));
        return;
      end
      while (!(edge_count == perform - 4 && clk === 1'b0))
        @(negedge clk);
    end
    if (address == REG_CH_MASK) begin
      write_mask(data, strobe);
    end else begin
      axi_write(address, data, strobe, response);
      if (response !== OKAY)
        fail($sformatf("write of %h to %h: response %b", data, address, response));
    end
    if (write_offset(index) >= 0 && write_perform_edge != perform)
      fail($sformatf("write of %h to %h performed at edge %0d, expected %0d", data, address, write_perform_edge,
                     perform));
  endtask

  task automatic prelock_writes(int seg);
    while (next_write < write_count && write_segment(next_write) == seg && write_offset(next_write) < 0) begin
      perform_write(next_write);
      next_write++;
    end
  endtask

  task automatic adapt_reads_until(int seg, longint stop_edge);
    while (edge_count + 64 < stop_edge) begin
      wait_edge(edge_count + 48);
      check_adapt(seg);
    end
  endtask

  // Each write of the segment at its own edge, with STATUS.ADAPT read about
  // twice a frame and once just after every write.
  task automatic run_mask_segment(int seg, int last_slot);
    while (next_write < write_count && write_segment(next_write) == seg) begin
      adapt_reads_until(seg, seg_c0 + write_offset(next_write) - 4);
      perform_write(next_write);
      next_write++;
      check_adapt(seg);
      check_mask();
    end
    adapt_reads_until(seg, seg_c0 + SLOT_CYCLES * last_slot);
  endtask

  // Lock on the edge parity that puts the segment's timed writes on bus_clk
  // edges, since the offsets of one segment are all even or all odd.
  task automatic start_mask_segment(int seg, longint clear_start);
    longint margin = 12;
    for (int index = next_write; index < write_count; index++)
      if (write_segment(index) == seg && write_offset(index) >= 0) begin
        if ((clear_start + CLEAR_WAIT + margin + write_offset(index)) % 2 == 0)
          margin++;
        break;
      end
    run_segment_after_clear(seg, clear_start, segment_slots(seg), margin);
  endtask

  // Map, strobes and unused bits, before the first lock
  task automatic mask_register_checks();
    logic [11:0] aliases [6] = '{12'h03C, 12'h06C, 12'h0AC, 12'h22C, 12'h42C, 12'h82C};
    logic [31:0] data;
    logic [1:0] response;
    read_expect(REG_CH_MASK, CH_MASK_RESET, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_CH_MASK + 12'h3, CH_MASK_RESET, 32'hFFFF_FFFF, OKAY);
    write_mask(32'hFFFF_FFF0, 4'hF);
    read_expect(REG_CH_MASK, 32'h0, 32'hFFFF_FFFF, OKAY);
    write_mask(32'hFFFF_FFFF, 4'b1110);
    read_expect(REG_CH_MASK, 32'h0, 32'hFFFF_FFFF, OKAY);
    write_mask(32'h0000_000A, 4'b0001);
    write_mask(32'hFFFF_FFF5, 4'b0000);
    read_expect(REG_CH_MASK, 32'hA, 32'hFFFF_FFFF, OKAY);

    // neighbours that differ from 0x02C in one address bit and are not listed
    foreach (aliases[k]) begin
      axi_read(aliases[k], data, response);
      if (response !== SLVERR || data !== 32'd0)
        fail($sformatf("read of unlisted %h: %h response %b, expected SLVERR and 0", aliases[k], data, response));
      write_expect(aliases[k], 32'h0000_0005, SLVERR);
    end
    read_expect(REG_CH_MASK, 32'hA, 32'hFFFF_FFFF, OKAY);

    axi_write(REG_CH_MASK + 12'h2, 32'h0000_0003, 4'h1, response);
    if (response !== OKAY)
      fail($sformatf("CH_MASK write at %h: response %b", REG_CH_MASK + 12'h2, response));
    mask_now = 4'h3;
    read_expect(REG_CH_MASK, 32'h3, 32'hFFFF_FFFF, OKAY);
    write_mask(CH_MASK_RESET, 4'hF);
  endtask

  // CH_MASK write performed at the first bus_clk edge at or after s, the
  // edge at which the clk domain leaves rst_n. Odd rounds write a new mask,
  // even rounds leave byte 0 unstrobed, so the read after the reset shows
  // the mask kept through it.
  task automatic mask_write_after_clk_reset(int round, longint delta_perform, longint clear_start);
    longint perform = clear_start + (clear_start % 2 == 0 ? 1 : 0);
    logic [3:0] strobe = round % 2 == 1 ? 4'hF : 4'hE;
    logic [31:0] data = {28'hFFF_FFFF, 4'(3 * round + 2)};
    logic [1:0] response;

    // The DELTA write drops bready at the edge from which this one may start.
    wait (write_perform_edge == delta_perform && s_axi_bready === 1'b0);
    if (edge_count > perform - 4) begin
      fail($sformatf("bench timing: CH_MASK write cannot be performed at edge %0d", perform));
      return;
    end
    while (!(edge_count == perform - 4 && clk === 1'b0))
      @(negedge clk);
    axi_write(REG_CH_MASK, data, strobe, response);
    if (response !== OKAY || write_perform_edge != perform)
      fail($sformatf("CH_MASK write after rst_n: response %b performed at edge %0d, expected OKAY at %0d", response,
                     write_perform_edge, perform));
    if (strobe[0])
      mask_now = data[3:0];

    // The run checks the DELTA write's edge after the reset.
    write_perform_edge = delta_perform;
  endtask

  // The mask is cleared where it reaches only outputs that the bus reset
  // discards, so the segment after the reset shows whether it returned to 0xF.
  task automatic mask_clear_before_bus_reset();
    wait_slot(100);
    write_mask(32'h0, 4'hF);
  endtask

  // A CH_MASK write held through the bus reset is taken at the first edge
  // that takes a transfer, together with the read of pulse_bus_reset. Byte 0
  // is not strobed, so the mask keeps its reset value.
  task automatic mask_write_through_bus_reset(longint assert_edge, int bus_cycles);
    longint release_edge = assert_edge + 2 * bus_cycles;
    longint release_bus_edge = release_edge + (release_edge % 2 == 0 ? 1 : 0);
    logic [1:0] response;
    wait (bus_reset_window);
    axi_write(REG_CH_MASK, 32'hFFFF_FFF0, 4'b1110, response);
    mask_now = CH_MASK_RESET[3:0];
    if (write_address_edge != release_bus_edge + 6 || write_data_edge != release_bus_edge + 6)
      fail($sformatf("CH_MASK write held through the bus reset taken at edges %0d and %0d, expected %0d",
                     write_address_edge, write_data_edge, release_bus_edge + 6));
    if (response !== OKAY)
      fail($sformatf("CH_MASK write after the bus reset: response %b", response));
  endtask

  // A loud channel, masked and unmasked at the edges around boundary
  // decisions, a reset of each domain alone, and every ADAPT_MODE with the
  // mask cleared.
  task automatic run_mask();
    longint assert_edge;
    longint clear_start;
    longint release_bus_edge;
    load_case("mask");
    load_writes("mask");
    power_on();
    mask_register_checks();

    configure(0);
    write_expect(REG_CTRL, ctrl_word(0, 1'b1), OKAY);
    start_mask_segment(0, write_perform_edge + 1);
    run_mask_segment(0, segment_slots(0) - 24);
    stop_run_at_phase(53);

    configure(1);
    write_expect(REG_CTRL, ctrl_word(1, 1'b1), OKAY);
    start_mask_segment(1, write_perform_edge + 1);
    run_mask_segment(1, segment_slots(1) - 24);

    // rst_n alone: the mask is read, written and read again while the clk
    // domain is held, and the next segment's decisions use the new value.
    align_drive_point();
    assert_edge = edge_count + 5;
    clear_start = assert_edge + 2 * MASK_CLK_RESET_CYCLES + 2;
    fork
      pulse_clk_reset(assert_edge, MASK_CLK_RESET_CYCLES, clear_start);
      begin
        wait_edge(assert_edge + 3);
        check_mask();
        prelock_writes(2);
        check_mask();
        if (read_accept_edge + 2 > clear_start)
          fail($sformatf("bench timing: CH_MASK read decided at edge %0d, after rst_n ends at %0d",
                         read_accept_edge + 2, clear_start));
      end
    join
    start_mask_segment(2, clear_start);
    run_mask_segment(2, segment_slots(2) - 24);

    // bus_rst_n alone: the mask returns to 0xF with the rest of the
    // configuration, and the grid locks again with the reset settings.
    align_drive_point();
    assert_edge = edge_count + 5;
    fork
      pulse_bus_reset(assert_edge, RESET_BUS_CYCLES, 1'b0, release_bus_edge);
      mask_write_through_bus_reset(assert_edge, RESET_BUS_CYCLES);
    join
    check_bus_reset_values();
    start_mask_segment(3, release_bus_edge + 8);
    run_mask_segment(3, segment_slots(3) - 24);
    end_checks_at_segment_end();
    if (next_write != write_count)
      fail($sformatf("%0d of %0d register writes performed", next_write, write_count));
    if (adapt_reads < 100)
      fail($sformatf("only %0d STATUS.ADAPT reads", adapt_reads));
  endtask

  // RELEASE 2.1
  // The mask run goes on into sat_mask and the chirp run into resume, since
  // sign-off takes at most twelve runs of a bench.
  localparam int SAT_CHANNEL = 1;
  localparam int QUIET_BEFORE = 8;        // pulse-free edges ahead of the chosen pulse
  localparam logic [3:0] SAT_BIT = 4'b0010;

  task automatic next_run();
    wait_segment_end();
    check_on = 1'b0;
    check_end = 64'h7FFF_FFFF_FFFF_FFFF;
    pending.delete();
    strays.delete();
    chirps.delete();
    background_on = 1'b0;
    drop_edges.delete();
    empty_edges.delete();
    chirp_edges.delete();
    next_write = 0;
    controls_check_on = 1'b0;
  endtask

  function automatic int frame_index(int seg, longint frame);
    return int'(seg_word(seg, SEG_FIRST_ADAPT)) + int'(frame);
  endfunction

  // PER-FRAME CONTROLS AT THE PARTITION PORTS
  // The partitions latch tap_clr and cfg_en with frm_start, at c0 + 96f + 2.
  // The probes read the top's own nets, which the netlist runs of sign-off
  // do not have, so they are built only with RTL_PROBES.

`ifdef RTL_PROBES
  always @(posedge clk)
    if (controls_check_on && seg_on && dut.frm_start === 1'b1 && edge_count >= seg_c0 + 2) begin
      automatic longint frame = (edge_count - 2 - seg_c0) / FRAME_CYCLES;
      automatic logic [3:0] want = frame_controls[frame_index(seg_id, frame)];
      if ((edge_count - 2 - seg_c0) % FRAME_CYCLES != 0)
        fail($sformatf("frm_start at edge %0d, off the frame grid of c0 = %0d", edge_count, seg_c0));
      else if (frame < segment_slots(seg_id) / 8) begin
        if ({dut.cfg_en, dut.tap_clr} !== want[1:0])
          fail($sformatf("segment %0d frame %0d: cfg_en %b tap_clr %b at the partitions, model %b %b", seg_id,
                         frame, dut.cfg_en, dut.tap_clr, want[1], want[0]));
        controls_checked++;
        if (dut.tap_clr === 1'b1)
          tap_clr_seen++;
      end
    end

  longint sat_pulses [$];             // edges at which sat_q samples the probed channel high

  always @(posedge clk)
    if (dut.sts_sat[SAT_CHANNEL] === 1'b1)
      sat_pulses.push_back(edge_count);

  function automatic bit probed_pulse(longint first_edge, longint last_edge);
    foreach (sat_pulses[k])
      if (sat_pulses[k] >= first_edge && sat_pulses[k] <= last_edge)
        return 1'b1;
    return 1'b0;
  endfunction
`endif

  task automatic report_release_2_1();
    if (controls_check_on || controls_checked > 0) begin
`ifdef RTL_PROBES
      $display("cfg_en and tap_clr checked at the partition ports in %0d frames, %0d with tap_clr", controls_checked,
               tap_clr_seen);
      if (controls_checked == 0)
        fail("no frame's tap_clr was checked");
`else
      $display("note: cfg_en and tap_clr at the partition ports are not checked, which needs RTL_PROBES");
`endif
    end
  endtask

  // TIMED ACCESSES
  task automatic wait_negedge_at(longint target, string what);
    if (edge_count > target || (edge_count == target && clk === 1'b1))
      fail($sformatf("bench timing: %s must start after edge %0d, now %0d", what, target, edge_count));
    while (!(edge_count == target && clk === 1'b0))
      @(negedge clk);
  endtask

  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input longint perform);
    logic [1:0] response;
    wait_negedge_at(perform - 4, "write");
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY || write_perform_edge != perform)
      fail($sformatf("write of %h to %h: response %b at edge %0d, expected OKAY at %0d", data, address, response,
                     write_perform_edge, perform));
  endtask

  task automatic read_at(input logic [11:0] address, input longint accept, output logic [31:0] data);
    logic [1:0] response;
    wait_negedge_at(accept - 2, "read");
    axi_read(address, data, response);
    if (response !== OKAY || read_accept_edge != accept)
      fail($sformatf("read of %h: response %b taken at edge %0d, expected OKAY at %0d", address, response,
                     read_accept_edge, accept));
  endtask

  // Two writes performed at first_edge and second_edge, at least four edges
  // apart, which is the closest that the single write channel allows. The
  // master drives both itself, because the second request must be presented
  // while the first response is still being taken.
  task automatic write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                            input logic [11:0] second_address, input logic [31:0] second_data,
                            input longint first_edge, input longint second_edge);
    longint bus_edge;
    if (second_edge < first_edge + 4 || first_edge % 2 == 0 || second_edge % 2 == 0) begin
      fail($sformatf("bench timing: writes at edges %0d and %0d", first_edge, second_edge));
      return;
    end
    wait_negedge_at(first_edge - 4, "write pair");
    s_axi_awaddr = first_address;
    s_axi_wdata = first_data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (bus_edge = first_edge - 2; bus_edge <= second_edge + 2; bus_edge += 2) begin
      to_sample_point();
      if ((bus_edge == first_edge - 2 || bus_edge == second_edge - 2) &&
          (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1))
        fail($sformatf("write request not taken at edge %0d", bus_edge));
      if ((bus_edge == first_edge + 2 || bus_edge == second_edge + 2) &&
          (s_axi_bvalid !== 1'b1 || s_axi_bresp !== OKAY))
        fail($sformatf("no OKAY response valid from edge %0d", bus_edge - 2));
      if (bus_edge == first_edge || bus_edge == second_edge)
        if (s_axi_bvalid !== 1'b0)
          fail($sformatf("write response before edge %0d", bus_edge));
      to_drive_point();
      if (bus_edge == first_edge - 2 || bus_edge == second_edge - 2) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (bus_edge == second_edge - 4) begin
        s_axi_awaddr = second_address;
        s_axi_wdata = second_data;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
      end
    end
    s_axi_bready = 1'b0;
    if (first_address == REG_CH_MASK)
      mask_now = first_data[3:0];
    if (second_address == REG_CH_MASK)
      mask_now = second_data[3:0];
  endtask

  task automatic set_mask(input logic [3:0] mask);
    logic [1:0] response;
    axi_write(REG_CH_MASK, {28'd0, mask}, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("CH_MASK write: response %b", response));
    mask_now = mask;
  endtask

  // SAT BETWEEN TWO EDGES
  // A W1C of SAT performed at first_edge is applied at first_edge + 1, where
  // a set from the pulse sampled at first_edge wins. A read decided at
  // last_edge + 2 returns EVENTS after last_edge + 1. So the read shows SAT
  // exactly when a counted pulse was sampled from first_edge to last_edge.
  task automatic sat_between(input longint first_edge, input longint last_edge, output bit sat);
    logic [31:0] data;
    fork
      write_at(REG_EVENTS, 32'd1 << EVENT_SAT, first_edge);
      read_at(REG_EVENTS, last_edge, data);
    join
    sat = data[EVENT_SAT];
  endtask

  // CHANNEL MASK AGAINST ONE SATURATION PULSE
  // A partition with a tone at full scale saturates at the same edges of
  // every frame, so the bench finds a pulse of that channel from EVENTS
  // alone, one window a frame, and then places CH_MASK writes around it.

  int     sat_frame = 0;                // next frame of the segment free for a window
  int     edge_trials = 0;
  int     window_trials = 0;
  bit     trial_offsets [int];          // pulse minus write edge, per direction, that were run

  function automatic longint frame_base(int frame);
    return seg_c0 + FRAME_CYCLES * frame;
  endfunction

  // The next frame whose window, starting at phase start, is still ahead.
  function automatic int frame_for(longint start, longint lead);
    int frame = sat_frame;
    while (frame_base(frame) + start - lead <= edge_count + 2)
      frame++;
    return frame;
  endfunction

  task automatic use_frame(int frame);
    if (sat_channels[frame_index(seg_id, frame)] !== SAT_BIT)
      fail($sformatf("segment %0d frame %0d: model saturates channels %b, the pulse search needs channel %0d alone",
                     seg_id, frame, sat_channels[frame_index(seg_id, frame)], SAT_CHANNEL));
    sat_frame = frame + 1;
  endtask

  task automatic window_at(input longint first_phase, input longint last_phase, output bit sat);
    int frame = frame_for(first_phase, 8);
    use_frame(frame);
    sat_between(frame_base(frame) + first_phase, frame_base(frame) + last_phase, sat);
  endtask

  function automatic longint to_bus_edge(longint phase);
    return (seg_c0 + phase) % 2 == 1 ? phase : phase + 1;
  endfunction

  // First pulse at or after phase start (a bus_clk edge), by halving the
  // window. Windows end on bus_clk edges, so the last step tells the pulse
  // edge from the one before it.
  task automatic first_pulse(input longint start, output longint pulse);
    longint low = start;
    longint high = start + FRAME_CYCLES;
    bit sat;
    window_at(start, high, sat);
    if (!sat) begin
      fail($sformatf("segment %0d: no saturation pulse of channel %0d within a frame", seg_id, SAT_CHANNEL));
      pulse = start;
      return;
    end
    while (high > low) begin
      longint middle = low + ((high - low) / 4) * 2;
      window_at(start, middle, sat);
      if (sat)
        high = middle;
      else
        low = middle + 2;
    end
    pulse = high;
    if (high > start) begin
      window_at(high, high, sat);
      if (!sat)
        pulse = high - 1;
    end
  endtask

  // A pulse with QUIET_BEFORE pulse-free edges ahead of it, as a phase.
  task automatic find_isolated_pulse(output longint pulse, output longint quiet_from);
    longint start = to_bus_edge(11);
    for (int attempt = 0; attempt < 12; attempt++) begin
      first_pulse(start, pulse);
      if (pulse - start >= QUIET_BEFORE) begin
        quiet_from = start;
        $display("segment %0d: pulse of channel %0d sampled at phase %0d of the frame (c0 %s), quiet from %0d", seg_id,
                 SAT_CHANNEL, pulse, seg_c0 % 2 == 1 ? "odd" : "even", start);
        return;
      end
      start = to_bus_edge(pulse + 1);
    end
    fail($sformatf("segment %0d: no saturation pulse with %0d quiet edges before it", seg_id, QUIET_BEFORE));
  endtask

`ifdef RTL_PROBES
  // The pulse found from EVENTS against sts_sat at the partition's port
  task automatic probe_pulse(longint pulse, longint quiet_from, int frame);
    if (!probed_pulse(frame_base(frame) + pulse, frame_base(frame) + pulse) ||
        probed_pulse(frame_base(frame) + quiet_from, frame_base(frame) + pulse - 1))
      fail($sformatf("segment %0d frame %0d: sts_sat[%0d] does not pulse alone at phase %0d after phase %0d", seg_id,
                     frame, SAT_CHANNEL, pulse, quiet_from));
  endtask
`endif

  // One trial a frame. Clearing: the bit is set, SAT is cleared four edges
  // before the write, and the pulse counts when sampled at or before the
  // write's edge W. Setting: the bit is clear, and the pulse counts when
  // sampled at W + 1 or later; the read closes the window on the pulse.
  task automatic mask_trial(longint pulse, bit setting, longint write_phase);
    logic [31:0] data;
    int frame;
    longint read_phase = setting ? to_bus_edge(pulse) : write_phase + 4;
    bit want = setting ? (pulse >= write_phase + 1) : (pulse <= write_phase);
    frame = frame_for(write_phase - 4, 24);
    use_frame(frame);
    set_mask(setting ? 4'hF & ~SAT_BIT : 4'hF);
    fork
      write_pair(REG_EVENTS, 32'd1 << EVENT_SAT, REG_CH_MASK, setting ? 32'hF : {28'd0, 4'hF & ~SAT_BIT},
                 frame_base(frame) + write_phase - 4, frame_base(frame) + write_phase);
      read_at(REG_EVENTS, frame_base(frame) + read_phase, data);
    join
    edge_trials++;
    trial_offsets[(setting ? 100 : 0) + int'(pulse - write_phase)] = 1'b1;
    if (data[EVENT_SAT] !== want)
      fail($sformatf("segment %0d frame %0d: CH_MASK bit %0d %s at edge %0d, pulse sampled at %0d: SAT %b, expected %b",
                     seg_id, frame, SAT_CHANNEL, setting ? "set" : "cleared", frame_base(frame) + write_phase,
                     frame_base(frame) + pulse, data[EVENT_SAT], want));
  endtask

  // The pulse is sampled at the edge that performs the W1C, so its set and
  // the clear land on one clk edge and the set wins, unless the CH_MASK write
  // four edges before has already taken the channel out:
  //   bit cleared at P - 4, W1C at P: SAT 0, the pulse no longer counts
  //   W1C at P, bit cleared at P + 4: SAT 1, the set wins over the clear
  //   bit set at P - 4, W1C at P:     SAT 1, the set wins over the clear
  //   W1C at P, bit set at P + 4:     SAT 0, the pulse does not count yet
  task automatic meeting_trial(longint pulse, bit setting, bit mask_first);
    logic [31:0] data;
    int frame;
    logic [31:0] new_mask = setting ? 32'hF : {28'd0, 4'hF & ~SAT_BIT};
    bit want = setting ? mask_first : !mask_first;
    frame = frame_for(pulse - 8, 24);
    use_frame(frame);
    set_mask(setting ? 4'hF & ~SAT_BIT : 4'hF);
    fork
      if (mask_first)
        write_pair(REG_CH_MASK, new_mask, REG_EVENTS, 32'd1 << EVENT_SAT, frame_base(frame) + pulse - 4,
                   frame_base(frame) + pulse);
      else
        write_pair(REG_EVENTS, 32'd1 << EVENT_SAT, REG_CH_MASK, new_mask, frame_base(frame) + pulse,
                   frame_base(frame) + pulse + 4);
      read_at(REG_EVENTS, frame_base(frame) + pulse + 4, data);
    join
    edge_trials++;
    if (data[EVENT_SAT] !== want)
      fail($sformatf("segment %0d frame %0d: W1C at the pulse edge %0d, CH_MASK bit %0d %s at %0d: SAT %b, expected %b",
                     seg_id, frame, frame_base(frame) + pulse, SAT_CHANNEL, setting ? "set" : "cleared",
                     frame_base(frame) + pulse + (mask_first ? -4 : 4), data[EVENT_SAT], want));
  endtask

  task automatic mask_edges_segment();
    longint pulse;
    longint quiet_from;
    sat_frame = 10;
    find_isolated_pulse(pulse, quiet_from);
`ifdef RTL_PROBES
    probe_pulse(pulse, quiet_from, sat_frame - 1);
`endif
    // W from P - 2 to P + 1 puts the pulse at W - 1 to W + 2.
    for (longint write_phase = pulse - 2; write_phase <= pulse + 1; write_phase++)
      if ((seg_c0 + write_phase) % 2 == 1) begin
        mask_trial(pulse, 1'b0, write_phase);
        mask_trial(pulse, 1'b1, write_phase);
      end
    if ((seg_c0 + pulse) % 2 == 1)
      for (int kind = 0; kind < 4; kind++)
        meeting_trial(pulse, kind / 2, kind % 2);
    set_mask(4'hF);
  endtask

  // SAT OVER WHOLE FRAMES
  // Each window runs 97 edges, so it holds every pulse of the frame's
  // pattern, and counts only where the model gives the same saturating
  // channels in every frame it touches and one either side.
  localparam int WINDOW_MASKS = 10;
  logic [3:0] window_masks [WINDOW_MASKS] = '{4'hE, 4'hD, 4'hB, 4'h7, 4'h0, 4'hF, 4'h1, 4'h2, 4'h4, 4'h8};

  task automatic mask_windows_segment();
    longint mask_edge = seg_c0 + FRAME_CYCLES * 9 + 1;
    int pick = 0;
    int pattern = -1;                     // channels saturating in the windows so far
    int per_pattern = 0;
    mask_edge += (mask_edge % 2 == 0) ? 1 : 0;
    while (mask_edge + 120 < seg_c0 + SLOT_CYCLES * (segment_slots(seg_id) - 8)) begin
      longint first_edge = mask_edge + 4;
      longint last_edge = first_edge + FRAME_CYCLES;
      int low = int'((first_edge - seg_c0 - 6) / FRAME_CYCLES) - 1;
      int high = int'((last_edge - seg_c0 - 2) / FRAME_CYCLES) + 1;
      logic [3:0] channels = sat_channels[frame_index(seg_id, low)];
      bit stable = 1'b1;
      logic [31:0] data;
      for (int frame = low + 1; frame <= high; frame++)
        if (sat_channels[frame_index(seg_id, frame)] !== channels)
          stable = 1'b0;
      if (stable) begin
        if (int'(channels) != pattern) begin
          if (pattern >= 0 && per_pattern < 5)
            fail($sformatf("only %0d windows with channels %b saturating", per_pattern, pattern));
          pattern = int'(channels);
          per_pattern = 0;
          pick = 0;
        end
        fork
          write_pair(REG_CH_MASK, {28'd0, window_masks[pick]}, REG_EVENTS, 32'd1 << EVENT_SAT, mask_edge, first_edge);
          read_at(REG_EVENTS, last_edge, data);
        join
        if (data[EVENT_SAT] !== ((channels & window_masks[pick]) != 0))
          fail($sformatf("segment %0d edges %0d to %0d: channels %b saturate, CH_MASK %b: SAT %b, expected %b", seg_id,
                         first_edge, last_edge, channels, window_masks[pick], data[EVENT_SAT],
                         (channels & window_masks[pick]) != 0));
        window_trials++;
        per_pattern++;
        pick = (pick + 1) % WINDOW_MASKS;
      end
      mask_edge = last_edge + 12;
    end
    if (per_pattern < 5)
      fail($sformatf("only %0d windows with channels %b saturating", per_pattern, pattern));
    set_mask(4'hF);
  endtask

  // Segments 0 and 1 lock on edges of both parities, so the bus_clk edges
  // reach every offset around the pulse. Segment 2 adapts in every frame,
  // so its outputs show that masked channels still cancel and adapt.
  task automatic run_sat_mask();
    longint parity = 0;
    load_case("sat_mask");
    power_on();
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
    for (int seg = 0; seg < 3; seg++) begin
      longint clear_start;
      longint margin = 12;
      if (seg > 0)
        stop_run();
      configure(seg);
      write_expect(REG_CTRL, ctrl_word(seg, 1'b1), OKAY);
      clear_start = write_perform_edge + 1;
      if (seg == 1 && (clear_start + CLEAR_WAIT + margin) % 2 == parity)
        margin++;
      run_segment_after_clear(seg, clear_start, segment_slots(seg), margin);
      parity = seg_c0 % 2;
      if (seg < 2)
        mask_edges_segment();
      else
        mask_windows_segment();
      wait_segment_end();
    end
    end_checks_at_segment_end();
    for (int offset = -1; offset <= 2; offset++)
      for (int setting = 0; setting < 2; setting++)
        if (!trial_offsets.exists(setting * 100 + offset))
          fail($sformatf("no trial with the pulse at W %s %0d, bit %s", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                         setting ? "set" : "cleared"));
    $display("sat_mask: %0d trials at the mask's edge, %0d frame windows", edge_trials, window_trials);
  endtask

  // RESUME
  // Every CTRL write of the case at its edge c0 + offset, also before the
  // lock: c0 - 1 is the last edge that loads cfg_en for frame 0.
  task automatic resume_writes(int seg);
    while (next_write < write_count && write_segment(next_write) == seg) begin
      write_at(writes[next_write][75:64], writes[next_write][31:0], seg_c0 + write_offset(next_write));
      next_write++;
    end
  endtask

  task automatic start_resume_segment(int seg);
    longint clear_start;
    longint margin = 12;
    write_expect(REG_CTRL, ctrl_word(seg, 1'b1), OKAY);
    clear_start = write_perform_edge + 1;
    for (int index = next_write; index < write_count; index++)
      if (write_segment(index) == seg) begin
        if ((clear_start + CLEAR_WAIT + margin + write_offset(index)) % 2 == 0)
          margin++;
        break;
      end
    run_segment_after_clear(seg, clear_start, segment_slots(seg), margin);
  endtask

  // CANC_EN off and on across boundaries with adaptation forced on, then
  // forced off, each checked on the outputs against the model. The later
  // segments follow RUN restarts: CANC_EN set while stopped (segment 1),
  // and set at c0 - 1 and at c0 (segments 2 and 3). Frame 0 after a clear
  // reads zero taps whatever tap_clr says, so only the port probes see it.
  task automatic run_resume();
    load_case("resume");
    load_writes("resume");
    power_on();
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
    controls_check_on = 1'b1;
    for (int seg = 0; seg < int'(header[HDR_SEGMENTS]); seg++) begin
      if (seg > 0)
        stop_run();
      configure(seg);
      start_resume_segment(seg);
      resume_writes(seg);
      wait_segment_end();
    end
    end_checks_at_segment_end();
    if (next_write != write_count)
      fail($sformatf("%0d of %0d register writes performed", next_write, write_count));
  endtask

  // SKIPPED UPDATES
  // Every channel's error saturates in adapting frames, and each such slot
  // keeps its taps. The outputs show the skips, since the taps of a slot that
  // adapted would differ from the model's from the next frame on. The model's
  // counts stand in the case's header, and the run needs at least one skip
  // on every channel and 20 in all. Sign-off runs it after fullscale, as
  // fullscale+skip, since it takes at most twelve runs of a bench.
  localparam int SKIPS_PER_CHANNEL = 1;
  localparam int SKIPS_IN_ALL = 20;

  bit skip_count_on = 1'b0;

`ifdef RTL_PROBES
  // A slot skips its update when upd_skip loads 1 at acc_done while op_upd_en
  // loads the frame's adapt decision.
  wire [3:0] skip_loads = {
    dut.u_chan3.u_nlms.acc_done && !dut.u_chan3.u_nlms.clr && dut.u_chan3.u_nlms.sat_next && dut.u_chan3.u_nlms.adapt_now,
    dut.u_chan2.u_nlms.acc_done && !dut.u_chan2.u_nlms.clr && dut.u_chan2.u_nlms.sat_next && dut.u_chan2.u_nlms.adapt_now,
    dut.u_chan1.u_nlms.acc_done && !dut.u_chan1.u_nlms.clr && dut.u_chan1.u_nlms.sat_next && dut.u_chan1.u_nlms.adapt_now,
    dut.u_chan0.u_nlms.acc_done && !dut.u_chan0.u_nlms.clr && dut.u_chan0.u_nlms.sat_next && dut.u_chan0.u_nlms.adapt_now};
  int skips_seen [4] = '{default: 0};

  always @(posedge clk)
    if (skip_count_on)
      for (int n = 0; n < 4; n++)
        if (skip_loads[n] === 1'b1)
          skips_seen[n]++;
`endif

  task automatic check_skips();
    int total = 0;
    int skips [4];
    for (int n = 0; n < 4; n++) begin
      skips[n] = int'(header[HDR_SKIPS + n]);
      total += skips[n];
      if (skips[n] < SKIPS_PER_CHANNEL)
        fail($sformatf("channel %0d: %0d skipped updates in the case, at least %0d needed", n, skips[n],
                       SKIPS_PER_CHANNEL));
    end
    $display("skipped updates by channel: %0d %0d %0d %0d, %0d in all (model)", skips[0], skips[1], skips[2],
             skips[3], total);
    if (total < SKIPS_IN_ALL)
      fail($sformatf("%0d skipped updates in the case, at least %0d needed", total, SKIPS_IN_ALL));
`ifdef RTL_PROBES
    $display("skipped updates by channel: %0d %0d %0d %0d (RTL)", skips_seen[0], skips_seen[1], skips_seen[2],
             skips_seen[3]);
    for (int n = 0; n < 4; n++)
      if (skips_seen[n] != skips[n])
        fail($sformatf("channel %0d skips %0d updates, the model %0d", n, skips_seen[n], skips[n]));
`endif
  endtask

  task automatic run_skip();
    load_case("skip");
    power_on();
    configure(0);
    skip_count_on = 1'b1;
    start_run(0, segment_slots(0));
    check_sat_frame(0);
    end_checks_at_segment_end();
    skip_count_on = 1'b0;
    check_skips();
  endtask

  // SECOND LANE
  // The second lane writes taps 4 to 7 of a subband on port B of u_mem_tap,
  // at addresses 8k + 4 to 8k + 7. In the workload the model writes each of
  // them nonzero on every channel, and the case's header holds the fewest
  // such writes of one tap. With RTL_PROBES the bench counts the nonzero
  // words at each partition's tap memory too. The counts are not compared,
  // since the model runs a few frames past the last slot.
`ifdef RTL_PROBES
  int upper_writes [4][4] = '{default: 0};   // channel, tap 4 to 7

  task automatic count_upper_taps(int channel, logic men, logic wen, logic [7:0] address, logic [31:0] word);
    if (taps_count_on && men === 1'b1 && wen === 1'b1 && address[2] === 1'b1 && word != 32'd0)
      upper_writes[channel][address[1:0]]++;
  endtask

  always @(posedge clk) begin
    count_upper_taps(0, dut.u_chan0.two_lanes.u_mem_tap.b_men, dut.u_chan0.two_lanes.u_mem_tap.b_wen,
                     dut.u_chan0.two_lanes.u_mem_tap.b_addr, dut.u_chan0.two_lanes.u_mem_tap.b_din);
    count_upper_taps(1, dut.u_chan1.two_lanes.u_mem_tap.b_men, dut.u_chan1.two_lanes.u_mem_tap.b_wen,
                     dut.u_chan1.two_lanes.u_mem_tap.b_addr, dut.u_chan1.two_lanes.u_mem_tap.b_din);
    count_upper_taps(2, dut.u_chan2.two_lanes.u_mem_tap.b_men, dut.u_chan2.two_lanes.u_mem_tap.b_wen,
                     dut.u_chan2.two_lanes.u_mem_tap.b_addr, dut.u_chan2.two_lanes.u_mem_tap.b_din);
    count_upper_taps(3, dut.u_chan3.two_lanes.u_mem_tap.b_men, dut.u_chan3.two_lanes.u_mem_tap.b_wen,
                     dut.u_chan3.two_lanes.u_mem_tap.b_addr, dut.u_chan3.two_lanes.u_mem_tap.b_din);
  end
`endif

  task automatic check_upper_taps();
    for (int n = 0; n < 4; n++)
      if (header[HDR_TAPS_HIGH + n] == 0)
        fail($sformatf("channel %0d: the case writes one of taps 4 to 7 only as zero", n));
    $display("taps 4 to 7, fewest nonzero writes by channel: %0d %0d %0d %0d (model)", header[HDR_TAPS_HIGH],
             header[HDR_TAPS_HIGH + 1], header[HDR_TAPS_HIGH + 2], header[HDR_TAPS_HIGH + 3]);
`ifdef RTL_PROBES
    for (int n = 0; n < 4; n++) begin
      $display("channel %0d, taps 4 to 7: %0d %0d %0d %0d nonzero writes (RTL)", n, upper_writes[n][0],
               upper_writes[n][1], upper_writes[n][2], upper_writes[n][3]);
      for (int tap = 0; tap < 4; tap++)
        if (upper_writes[n][tap] == 0)
          fail($sformatf("channel %0d writes tap %0d only as zero", n, 4 + tap));
    end
`endif
  endtask

  task automatic no_test();
    fail({"no run named ", test_name});
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": run_workload();
      "chirp": begin
        run_chirp();
        next_run();
        run_resume();
      end
      "offgrid": run_offgrid();
      "fullscale": run_fullscale();
      "fullscale+skip": begin
        run_fullscale();
        next_run();
        run_skip();
      end
      "relock": run_relock();
      "reset_clk": run_reset_clk();
      "reset_bus": run_reset_bus_or_both(1'b0);
      "reset_both": run_reset_bus_or_both(1'b1);
      "axi": run_axi();
      "coef": run_coef();
      "adapt": run_adapt();
      "mask": begin
        run_mask();
        next_run();
        run_sat_mask();
      end
      "sat_mask": run_sat_mask();
      "resume": run_resume();
      "skip": run_skip();
      default: no_test();
    endcase
    finish_run();
  end
endmodule
