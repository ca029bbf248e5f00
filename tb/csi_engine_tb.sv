// CSI engine testbench
module csi_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Case file sizes
  localparam int SCRIPT_DEPTH = 8192;
  localparam int BEAT_DEPTH = 16384;
  localparam int DESC_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 2048;

  // Script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_NOTE = 8'h01;
  localparam logic [7:0] OP_RING_FRAME = 8'h02;
  localparam logic [7:0] OP_RING_READ = 8'h03;
  localparam logic [7:0] OP_RING_POLL = 8'h04;
  localparam logic [7:0] OP_BEATS = 8'h05;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h06;
  localparam logic [7:0] OP_DESCS = 8'h07;
  localparam logic [7:0] OP_WAIT_DESCS = 8'h08;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h09;
  localparam logic [7:0] OP_STROBE = 8'h0A;
  localparam logic [7:0] OP_LEVEL = 8'h0B;
  localparam logic [7:0] OP_RPT_MODE = 8'h0C;
  localparam logic [7:0] OP_WAIT_REPORTS = 8'h0D;
  localparam logic [7:0] OP_CORE_RESET = 8'h0E;
  localparam logic [7:0] OP_RING_RESET = 8'h0F;
  localparam logic [7:0] OP_FIGURE = 8'h10;
  localparam logic [7:0] OP_ALARM_PULSES = 8'h11;
  localparam logic [7:0] OP_WAIT_ALARMS = 8'h12;
  localparam logic [7:0] OP_DESC_STALL = 8'h13;
  localparam logic [7:0] OP_SCAN = 8'h14;
  localparam logic [7:0] OP_CHECK_READY = 8'h15;
  localparam logic [7:0] OP_CHECK_REGS = 8'h16;
  localparam logic [7:0] OP_WAIT_READY = 8'h17;
  localparam logic [7:0] OP_WRITE_RESET = 8'h18;
  localparam logic [7:0] OP_WATCHDOG = 8'h19;
  localparam logic [7:0] OP_CHECK_BEAT_RATE = 8'h1A;
  localparam logic [7:0] OP_EXPECTS = 8'h1B;
  localparam logic [7:0] OP_CHECK_BURST = 8'h1C;
  localparam logic [7:0] OP_WAIT_AFTER_WORD = 8'h1D;
  localparam logic [7:0] OP_CHECK_FIRST = 8'h1E;
  localparam logic [7:0] OP_ALIGN = 8'h1F;

  // Ring register map
  localparam logic [5:0] RING_NODE = 6'h01;
  localparam logic [1:0] RING_WRITE = 2'b01;
  localparam logic [1:0] RING_READ = 2'b10;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        ce_valid;
  logic [63:0] ce_data;
  logic [15:0] ce_tag;
  logic        ce_ready;
  logic        desc_valid;
  logic [63:0] desc_data;
  logic        desc_ready;
  logic        slot_strobe;
  logic [15:0] slot_symbol;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        rpt_ready;
  logic        clk_ring;
  logic        rst_ring_n;
  logic [15:0] ring_in;
  logic        ring_in_valid;
  logic [15:0] ring_out;
  logic        ring_out_valid;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  csi_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ce_valid       (ce_valid),
    .ce_data        (ce_data),
    .ce_tag         (ce_tag),
    .ce_ready       (ce_ready),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .slot_strobe    (slot_strobe),
    .slot_symbol    (slot_symbol),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (rpt_ready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case contents. A script line is {op, a[23:0], b[31:0], c[63:0]}, a beat is
  // {tag, data}, and an expected report is {word 0, word 1, word 0 mask, epoch}.
  logic [127:0] script [SCRIPT_DEPTH];
  logic [79:0]  beats [BEAT_DEPTH];
  logic [63:0]  descs [DESC_DEPTH];
  logic [127:0] expects [EXPECT_DEPTH];
  int           expect_state [EXPECT_DEPTH];
  longint       expect_cycle [EXPECT_DEPTH];

  string test_name = "workload";
  int    errors = 0;
  int    seed = 1;
  real   period_ns = 0.833;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_cycles = 2000000;

  // Random streams
  int unsigned ce_random = 32'h1234_5678;
  int unsigned desc_random = 32'h8765_4321;
  int unsigned rpt_random = 32'h0F1E_2D3C;
  int unsigned ring_random = 32'h5A5A_1234;
  int unsigned alarm_random = 32'h2468_ACE0;

  function automatic int unsigned xorshift(int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned next_ce();
    ce_random = xorshift(ce_random);
    return ce_random;
  endfunction

  function automatic int unsigned next_desc();
    desc_random = xorshift(desc_random);
    return desc_random;
  endfunction

  function automatic int unsigned next_rpt();
    rpt_random = xorshift(rpt_random);
    return rpt_random;
  endfunction

  function automatic int unsigned next_ring();
    ring_random = xorshift(ring_random);
    return ring_random;
  endfunction

  function automatic int unsigned next_alarm();
    alarm_random = xorshift(alarm_random);
    return alarm_random;
  endfunction

  function automatic int unsigned span_random(int unsigned value, int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + value % (high - low + 1);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("cycle %0d: ERROR %s", cycle, message);
  endtask

  // Core clock from the period plusarg
  initial begin : core_clock
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk = 1'b0;
    #0.25;
    forever begin
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // Ring clock at 4 ns on an odd phase
  initial begin : ring_clock
    clk_ring = 1'b0;
    #1.337;
    forever begin
      clk_ring = 1'b1;
      #2.0;
      clk_ring = 1'b0;
      #2.0;
    end
  end

  // Reset state seen at the core edges
  int core_low_edges = 0;
  int core_high_edges = 0;
  int ring_low_edges = 0;
  bit powered = 1'b0;

  // Cycle count, watchdog and reset checks
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: no end after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL: watchdog in %s", test_name);
      $finish;
    end

    // Check that no port accepts while the core is in reset, which is asserted asynchronously
    if ((powered && !rst_n) || core_low_edges >= 4 || (powered && rst_n && core_high_edges == 0)) begin
      if (ce_ready !== 1'b0)
        fail($sformatf("ce_ready is %b during core reset", ce_ready));
      if (desc_ready !== 1'b0)
        fail($sformatf("desc_ready is %b during core reset", desc_ready));
    end
    if (((powered && !rst_n) || core_low_edges >= 4) && rpt_valid !== 1'b0)
      fail($sformatf("rpt_valid is %b during core reset", rpt_valid));

    // Check that control outputs are known after reset
    if (powered && rst_n && core_high_edges >= 3) begin
      if ($isunknown(ce_ready) || $isunknown(desc_ready) || $isunknown(rpt_valid))
        fail($sformatf("unknown control output: ce_ready %b desc_ready %b rpt_valid %b",
                       ce_ready, desc_ready, rpt_valid));
    end

    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  // Channel-estimator stream

  int     ce_queue [$];
  int     ce_gap_queue [$];
  bit     ce_holding = 1'b0;
  int     ce_index = 0;
  bit     ce_flush = 1'b0;
  longint ce_transfers = 0;
  int     measure_first = -1;
  int     measure_last = -1;
  longint measure_start = 0;
  longint measure_end = 0;
  int     measure_ready_low = 0;
  bit     measure_active = 1'b0;
  bit     measure_done = 1'b0;

  initial begin : ce_driver
    int gap;
    ce_valid = 1'b0;
    ce_tag = '0;
    ce_data = '0;
    forever begin
      @(posedge clk);
      if (measure_active && ce_ready !== 1'b1)
        measure_ready_low++;
      if (ce_valid && ce_ready === 1'b1) begin
        ce_transfers++;
        ce_holding = 1'b0;
        if (measure_active && ce_index == measure_last) begin
          measure_end = cycle;
          measure_active = 1'b0;
          measure_done = 1'b1;
        end
      end

      @(negedge clk);
      if (ce_flush) begin
        ce_queue.delete();
        ce_gap_queue.delete();
        ce_holding = 1'b0;
        ce_flush = 1'b0;
      end
      if (!ce_holding && ce_queue.size() > 0) begin
        gap = ce_gap_queue[0];
        if (gap == 0 || (next_ce() % 100) >= gap) begin
          ce_index = ce_queue.pop_front();
          void'(ce_gap_queue.pop_front());
          ce_holding = 1'b1;
          if (ce_index == measure_first) begin
            measure_active = 1'b1;
            measure_done = 1'b0;
            measure_start = cycle;
            measure_ready_low = 0;
          end
        end
      end
      if (ce_holding) begin
        ce_valid = 1'b1;
        ce_tag = beats[ce_index][79:64];
        ce_data = beats[ce_index][63:0];
      end else begin
        ce_valid = 1'b0;
        ce_tag = 16'(next_ce());
        ce_data = {next_ce(), next_ce()};
      end
    end
  end

  // Descriptor stream

  int     desc_queue [$];
  int     desc_gap_queue [$];
  bit     desc_holding = 1'b0;
  int     desc_index = 0;
  bit     desc_flush = 1'b0;
  longint desc_transfers = 0;
  int     desc_stall [DESC_DEPTH];

  initial begin : desc_driver
    int gap;
    desc_valid = 1'b0;
    desc_data = '0;
    forever begin
      @(posedge clk);
      if (desc_valid && desc_holding) begin
        if (desc_ready === 1'b1) begin
          desc_transfers++;
          desc_holding = 1'b0;
        end else begin
          desc_stall[desc_index]++;
        end
      end

      @(negedge clk);
      if (desc_flush) begin
        desc_queue.delete();
        desc_gap_queue.delete();
        desc_holding = 1'b0;
        desc_flush = 1'b0;
      end
      if (!desc_holding && desc_queue.size() > 0) begin
        gap = desc_gap_queue[0];
        if (gap == 0 || (next_desc() % 100) >= gap) begin
          desc_index = desc_queue.pop_front();
          void'(desc_gap_queue.pop_front());
          desc_holding = 1'b1;
          desc_stall[desc_index] = 0;
        end
      end
      if (desc_holding) begin
        desc_valid = 1'b1;
        desc_data = descs[desc_index];
      end else begin
        desc_valid = 1'b0;
        desc_data = {next_desc(), next_desc()};
      end
    end
  end

  // Report stream and scoreboard

  int     rpt_mode = 0;
  int     rpt_param = 0;
  int     rpt_low_left = 0;
  int     rpt_resume_mode = 0;
  int     epoch = 0;
  int     expect_count = 0;
  longint rpt_words = 0;
  int     reports_seen = 0;
  bit     have_word0 = 1'b0;
  logic [31:0] word0 = '0;
  bit     rpt_pending = 1'b0;
  logic [31:0] rpt_pending_data = '0;
  longint word_cycles [64];

  initial begin : rpt_ready_driver
    rpt_ready = 1'b0;
    forever begin
      @(negedge clk);
      case (rpt_mode)
        0: rpt_ready = 1'b1;
        1: rpt_ready = (next_rpt() % 100) < rpt_param;
        2: rpt_ready = !rpt_ready;
        3: begin
          rpt_ready = 1'b0;
          if (rpt_low_left > 0)
            rpt_low_left--;
          else
            rpt_mode = rpt_resume_mode;
        end
        default: rpt_ready = 1'b1;
      endcase
    end
  end

  function automatic string report_text(logic [31:0] first, logic [31:0] second);
    return $sformatf("report %0d omitted %0d reason %0d rank %0d pmi %0d cqi %0d sum %0d due %0d",
                     first[30:28], first[27], first[26], first[25:24] + 1, first[23:19],
                     first[18:15], first[13:0], second[27:12]);
  endfunction

  task automatic match_report(input logic [31:0] first, input logic [31:0] second);
    int found;
    logic [31:0] mask;
    found = -1;
    for (int i = 0; i < expect_count; i++) begin
      if (found < 0 && expect_state[i] == 0 && expects[i][7:0] == epoch[7:0] &&
          expects[i][126:124] == first[30:28])
        found = i;
    end
    reports_seen++;
    if (found < 0) begin
      fail($sformatf("unexpected %s", report_text(first, second)));
      return;
    end
    mask = expects[found][63:32];
    expect_state[found] = 1;
    expect_cycle[found] = cycle;
    if ((first & mask) !== (expects[found][127:96] & mask) || second !== expects[found][95:64])
      fail($sformatf("report mismatch, got %s, expected %s", report_text(first, second),
                     report_text(expects[found][127:96], expects[found][95:64])));
    else
      $display("cycle %0d: %s", cycle, report_text(first, second));
  endtask

  always @(posedge clk) begin
    // Check that a stalled word holds
    if (rpt_pending && core_low_edges == 0 && rst_n) begin
      if (rpt_valid !== 1'b1 || rpt_data !== rpt_pending_data)
        fail($sformatf("report word %08h changed to valid %b data %08h before it was taken",
                       rpt_pending_data, rpt_valid, rpt_data));
    end
    rpt_pending = rst_n && rpt_valid === 1'b1 && rpt_ready !== 1'b1;
    rpt_pending_data = rpt_data;

    // Collect the words of each report
    if (rst_n && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      word_cycles[rpt_words % 64] = cycle;
      rpt_words++;
      if ($isunknown(rpt_data)) begin
        fail($sformatf("unknown report word %08h", rpt_data));
      end else if (!have_word0) begin
        if (rpt_data[31])
          fail($sformatf("report word 1 %08h without word 0", rpt_data));
        else begin
          word0 = rpt_data;
          have_word0 = 1'b1;
        end
      end else begin
        have_word0 = 1'b0;
        if (!rpt_data[31])
          fail($sformatf("report word 0 %08h follows word 0 %08h", rpt_data, word0));
        else if (rpt_data[30:28] != word0[30:28])
          fail($sformatf("report words %08h %08h name different reports", word0, rpt_data));
        else
          match_report(word0, rpt_data);
      end
    end
  end

  // Configuration ring master

  logic [31:0] ring_rx [$];
  longint      ring_rx_cycle [$];
  logic [15:0] shadow [0:12];
  logic [7:0]  unmapped_addresses [6] = '{8'h0D, 8'h0F, 8'h18, 8'h1F, 8'h80, 8'hFF};

  function automatic logic [15:0] register_reset(int address);
    case (address)
      8'h08: return 16'h0000;
      8'h09: return 16'hA758;
      8'h0A: return 16'h0008;
      8'h0B: return 16'h0000;
      8'h0C: return 16'h0080;
      default: return 16'h01FF;
    endcase
  endfunction

  function automatic logic [15:0] register_mask(int address);
    case (address)
      8'h08: return 16'h03FF;
      8'h09: return 16'hFFFF;
      8'h0A: return 16'h001F;
      8'h0B: return 16'h00F1;
      8'h0C: return 16'h00FF;
      default: return 16'h01FF;
    endcase
  endfunction

  task automatic reset_shadow();
    for (int address = 0; address <= 12; address++)
      shadow[address] = register_reset(address);
  endtask

  always @(posedge clk_ring) begin
    ring_cycle = ring_cycle + 1;
    if (ring_out_valid === 1'b1) begin
      ring_rx.push_back({16'h0, ring_out});
      ring_rx_cycle.push_back(ring_cycle);
    end else if (powered && rst_ring_n && ring_low_edges == 0 && $isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown");
    end
    if (ring_low_edges >= 2 && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid is %b during ring reset", ring_out_valid));
    if (!rst_ring_n)
      ring_low_edges = ring_low_edges + 1;
    else
      ring_low_edges = 0;
  end

  task automatic ring_idle_word();
    ring_in_valid = 1'b0;
    ring_in = 16'(next_ring());
  endtask

  // Send one word and return the ring cycle it should come back in
  task automatic ring_send(input logic [15:0] word, output longint due_cycle);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in = word;
    due_cycle = ring_cycle + 2;
  endtask

  task automatic ring_drain_unexpected();
    while (ring_rx.size() > 0) begin
      fail($sformatf("unexpected ring word %04h", ring_rx[0][15:0]));
      void'(ring_rx.pop_front());
      void'(ring_rx_cycle.pop_front());
    end
  endtask

  task automatic ring_frame(input logic [15:0] header, input logic [15:0] data,
                            input bit may_lose, output logic [15:0] returned, output bit lost);
    longint header_due;
    longint data_due;
    int wait_cycles;
    bit is_read;
    logic [15:0] word;
    ring_drain_unexpected();

    // Send the header, an optional idle gap and the data word
    ring_send(header, header_due);
    if (next_ring() % 4 == 0) begin
      repeat (1 + next_ring() % 3) begin
        @(negedge clk_ring);
        ring_idle_word();
      end
    end
    ring_send(data, data_due);
    @(negedge clk_ring);
    ring_idle_word();

    // Collect both words from ring_out
    wait_cycles = 0;
    while (ring_rx.size() < 2 && wait_cycles < 8) begin
      @(posedge clk_ring);
      #0.01;
      wait_cycles++;
    end
    returned = '0;
    lost = 1'b0;
    if (ring_rx.size() == 0 && may_lose) begin
      lost = 1'b1;
      return;
    end
    if (ring_rx.size() < 2) begin
      fail($sformatf("ring frame %04h %04h came back with %0d words", header, data, ring_rx.size()));
      ring_rx.delete();
      ring_rx_cycle.delete();
      lost = 1'b1;
      return;
    end

    // Check the forwarded header and the data word
    word = ring_rx.pop_front();
    if (word !== header || ring_rx_cycle[0] != header_due)
      fail($sformatf("ring header %04h came back as %04h at ring cycle %0d, expected %0d",
                     header, word, ring_rx_cycle[0], header_due));
    void'(ring_rx_cycle.pop_front());
    returned = ring_rx.pop_front();
    if (ring_rx_cycle[0] != data_due)
      fail($sformatf("ring data word of %04h came back at ring cycle %0d, expected %0d",
                     header, ring_rx_cycle[0], data_due));
    void'(ring_rx_cycle.pop_front());
    is_read = header[15:14] == RING_READ && header[13:8] == RING_NODE;
    if (!is_read && returned !== data)
      fail($sformatf("ring frame %04h forwarded data %04h as %04h", header, data, returned));
    if (header[15:14] == RING_WRITE && header[13:8] == RING_NODE && header[7:0] <= 8'h0C)
      shadow[header[7:0]] = data & register_mask(header[7:0]);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] returned;
    bit lost;
    ring_frame({RING_WRITE, RING_NODE, address}, data, 1'b0, returned, lost);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    bit lost;
    ring_frame({RING_READ, RING_NODE, address}, 16'(next_ring()), 1'b0, value, lost);
  endtask

  task automatic check_registers();
    logic [15:0] value;
    for (int address = 0; address <= 12; address++) begin
      ring_read(8'(address), value);
      if ((value & register_mask(address)) !== shadow[address])
        fail($sformatf("register %02h reads %04h, expected %04h", address, value, shadow[address]));
    end
    foreach (unmapped_addresses[i]) begin
      ring_read(unmapped_addresses[i], value);
      if (value !== 16'h0000)
        fail($sformatf("unmapped address %02h reads %04h", unmapped_addresses[i], value));
    end
    $display("cycle %0d: ring registers read back", cycle);
  endtask

  // Sensor level and alarm pulses

  int alarm_pulses_left = 0;
  int alarm_low_min = 1;
  int alarm_low_max = 1;
  int alarm_gap_min = 1;
  int alarm_gap_max = 1;
  logic [7:0] alarm_low_level = 8'h00;
  logic [7:0] alarm_high_level = 8'hFF;

  initial begin : alarm_pulser
    int length;
    forever begin
      @(negedge clk);
      if (alarm_pulses_left > 0) begin
        repeat (span_random(next_alarm(), alarm_gap_min, alarm_gap_max)) @(negedge clk);
        droop_sensor_env::level = alarm_low_level;
        length = span_random(next_alarm(), alarm_low_min, alarm_low_max);
        repeat (length) @(negedge clk);
        droop_sensor_env::level = alarm_high_level;
        alarm_pulses_left--;
      end
    end
  end

  // Resets

  task automatic cancel_expectations();
    int cancelled;
    cancelled = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_state[i] == 0 && expects[i][7:0] == epoch[7:0]) begin
        expect_state[i] = 2;
        cancelled++;
      end
    end
    epoch++;
    have_word0 = 1'b0;
    $display("cycle %0d: core reset cancels %0d pending reports", cycle, cancelled);
  endtask

  task automatic core_reset(input int cycles, input int hold_beat, input int hold_beats, input int hold_desc);
    @(negedge clk);
    #0.13;
    rst_n = 1'b0;
    cancel_expectations();
    ce_flush = 1'b1;
    desc_flush = 1'b1;
    @(posedge clk);
    @(negedge clk);
    #0.05;

    // Hold beats and a descriptor valid through the release
    for (int i = 0; i < hold_beats; i++) begin
      ce_queue.push_back(hold_beat + i);
      ce_gap_queue.push_back(0);
    end
    if (hold_desc >= 0) begin
      desc_queue.push_back(hold_desc);
      desc_gap_queue.push_back(0);
    end
    repeat (cycles) @(posedge clk);
    #0.31;
    rst_n = 1'b1;
    $display("cycle %0d: core reset released", cycle);
  endtask

  task automatic ring_reset(input int cycles, input int flags, input logic [63:0] words);
    longint due_cycle;
    logic [15:0] returned;
    logic [15:0] value;
    bit lost;

    // Leave a lone header in the node before the reset
    if (flags[1]) begin
      ring_send(words[47:32], due_cycle);
      @(negedge clk_ring);
      ring_idle_word();
    end
    @(posedge clk_ring);
    #0.9;
    rst_ring_n = 1'b0;
    reset_shadow();
    repeat (cycles) @(posedge clk_ring);
    #0.45;
    rst_ring_n = 1'b1;
    ring_rx.delete();
    ring_rx_cycle.delete();
    $display("cycle %0d: ring reset released", cycle);

    // Send a frame in the first ring cycle after the release
    if (flags[0]) begin
      ring_frame(words[15:0], words[31:16], 1'b1, returned, lost);
      if (lost) begin
        $display("cycle %0d: frame %04h %04h right after the ring reset was not taken", cycle,
                 words[15:0], words[31:16]);
        if (words[15:14] == RING_WRITE && words[13:8] == RING_NODE && words[7:0] <= 8'h0C)
          shadow[words[7:0]] = register_reset(words[7:0]);
      end else begin
        $display("cycle %0d: frame %04h %04h right after the ring reset was taken", cycle,
                 words[15:0], words[31:16]);
      end
    end else begin
      repeat (3) @(posedge clk_ring);
    end
  endtask

  // Write a register and reset the ring while the crossing may still be busy
  task automatic write_then_reset(input logic [15:0] header, input logic [15:0] data,
                                  input int delay, input int cycles);
    longint due_cycle;
    ring_drain_unexpected();
    ring_send(header, due_cycle);
    ring_send(data, due_cycle);
    @(negedge clk_ring);
    ring_idle_word();
    repeat (delay) @(negedge clk_ring);
    #0.6;
    rst_ring_n = 1'b0;
    reset_shadow();
    repeat (cycles) @(posedge clk_ring);
    #0.45;
    rst_ring_n = 1'b1;

    // Words in the synchronizer's two release cycles are lost, so wait them out
    repeat (3) @(posedge clk_ring);
    #0.01;
    ring_rx.delete();
    ring_rx_cycle.delete();
    $display("cycle %0d: ring reset %0d ring cycles after a write of %04h", cycle, delay, data);
  endtask

  // Script operations

  function automatic string note_text(logic [95:0] bytes);
    string text;
    text = "";
    for (int i = 11; i >= 0; i--) begin
      if (bytes[i*8 +: 8] != 8'h00)
        text = $sformatf("%s%c", text, bytes[i*8 +: 8]);
    end
    return text;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_poll(input logic [15:0] header, input logic [15:0] expected,
                           input logic [15:0] mask, input int tries);
    logic [15:0] value;
    bit lost;
    int attempt;
    attempt = 0;
    value = '0;
    while (attempt < tries) begin
      ring_frame(header, 16'(next_ring()), 1'b0, value, lost);
      if ((value & mask) === (expected & mask))
        break;
      attempt++;
      repeat (4) @(posedge clk_ring);
    end
    if (attempt >= tries)
      fail($sformatf("register %02h reads %04h, expected %04h under mask %04h after %0d reads",
                     header[7:0], value, expected, mask, tries));
  endtask

  task automatic wait_beats(input int timeout);
    int waited;
    waited = 0;
    while ((ce_queue.size() > 0 || ce_holding) && waited < timeout) begin
      @(posedge clk);
      #0.01;
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("beats still waiting after %0d cycles (beat %0d held, %0d queued)",
                     timeout, ce_index, ce_queue.size()));
  endtask

  task automatic wait_descs(input int timeout);
    int waited;
    waited = 0;
    while ((desc_queue.size() > 0 || desc_holding) && waited < timeout) begin
      @(posedge clk);
      #0.01;
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("descriptors still waiting after %0d cycles (descriptor %0d held)",
                     timeout, desc_index));
  endtask

  task automatic wait_reports(input int count, input int timeout);
    int waited;
    bit pending;
    waited = 0;
    pending = 1'b1;
    while (pending && waited < timeout) begin
      pending = 1'b0;
      for (int i = 0; i < count; i++)
        if (expect_state[i] == 0)
          pending = 1'b1;
      if (pending) begin
        @(posedge clk);
        #0.01;
        waited++;
      end
    end
    if (pending) begin
      for (int i = 0; i < count; i++)
        if (expect_state[i] == 0)
          fail($sformatf("missing %s", report_text(expects[i][127:96], expects[i][95:64])));
    end
  endtask

  task automatic wait_ready(input int timeout);
    int waited;
    waited = 0;
    while (!(ce_ready === 1'b1 && desc_ready === 1'b1) && waited < timeout) begin
      @(posedge clk);
      #0.01;
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("ce_ready %b desc_ready %b after %0d cycles", ce_ready, desc_ready, timeout));
    else
      $display("cycle %0d: ready after %0d cycles", cycle, waited);
  endtask

  task automatic report_figure(input int units_expected, input int minimum_per_unit);
    logic [15:0] span_low;
    logic [15:0] span_high;
    logic [15:0] units_low;
    logic [15:0] units_high;
    longint span;
    longint units;
    ring_read(8'h14, span_low);
    ring_read(8'h15, span_high);
    ring_read(8'h16, units_low);
    ring_read(8'h17, units_high);
    span = {span_high, span_low};
    units = {units_high, units_low};
    $display("cycle %0d: engine span %0d cycles over %0d units", cycle, span, units);
    if (units_expected != 0 && units != units_expected)
      fail($sformatf("UNITS_DONE reads %0d, expected %0d", units, units_expected));
    if (span < units * minimum_per_unit)
      fail($sformatf("ENGINE_SPAN %0d is below %0d cycles for each of %0d units", span, minimum_per_unit, units));
    if (units == 0)
      fail("no units finished, so no figure");
    else
      $display("FIGURE candidate_cycles %0d", (span + units / 2) / units);
  endtask

  task automatic check_beat_rate(input int minimum_milli, input int maximum_ready_low);
    longint span;
    int milli;
    if (!measure_done) begin
      fail("no ingest measurement finished");
      return;
    end
    span = measure_end - measure_start + 1;
    milli = int'((longint'(measure_last - measure_first + 1) * 1000) / span);
    $display("cycle %0d: ingest of %0d beats took %0d cycles, %0d.%03d beats a cycle, ce_ready low %0d cycles",
             cycle, measure_last - measure_first + 1, span, milli / 1000, milli % 1000, measure_ready_low);
    if (milli < minimum_milli)
      fail($sformatf("ingest ran at %0d/1000 beats a cycle, below %0d/1000", milli, minimum_milli));
    if (maximum_ready_low >= 0 && measure_ready_low > maximum_ready_low)
      fail($sformatf("ce_ready was low %0d cycles during the ingest", measure_ready_low));
    measure_done = 1'b0;
  endtask

  // Check that the last words left on consecutive cycles
  task automatic check_burst(input int words);
    longint first;
    longint last;
    if (rpt_words < words) begin
      fail($sformatf("burst of %0d report words checked after %0d words", words, rpt_words));
      return;
    end
    first = word_cycles[(rpt_words - words) % 64];
    last = word_cycles[(rpt_words - 1) % 64];
    if (last - first != words - 1)
      fail($sformatf("last %0d report words took %0d cycles with rpt_ready high", words, last - first + 1));
    else
      $display("cycle %0d: last %0d report words left back to back", cycle, words);
  endtask

  // Check that the first of a group of expected reports was sent before the others
  task automatic check_first(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      if (expect_state[i] != 1) begin
        fail($sformatf("order check meets unsent %s", report_text(expects[i][127:96], expects[i][95:64])));
        return;
      end
    end
    for (int i = first + 1; i < first + count; i++) begin
      if (expect_cycle[i] <= expect_cycle[first])
        fail($sformatf("report %0d was sent at cycle %0d, before report %0d at cycle %0d",
                       expects[i][126:124], expect_cycle[i], expects[first][126:124], expect_cycle[first]));
    end
    $display("cycle %0d: report %0d was sent first of %0d", cycle, expects[first][126:124], count);
  endtask

  // Wait for a time after the last report word
  task automatic wait_after_word(input int cycles);
    if (rpt_words == 0) begin
      fail("no report word to wait after");
      return;
    end
    while (cycle < word_cycles[(rpt_words - 1) % 64] + cycles)
      @(posedge clk);
    $display("cycle %0d: %0d cycles after the last report word", cycle, cycles);
  endtask

  // Wait for a cycle count that is a multiple of the period
  task automatic align_cycles(input int period);
    if (period <= 0) begin
      fail($sformatf("alignment to a period of %0d cycles", period));
      return;
    end
    do begin
      @(posedge clk);
      #0.01;
    end while (cycle % period != 0);
  endtask

  task automatic run_step(input logic [127:0] entry, output bit finished);
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [63:0] c;
    logic [15:0] value;
    logic [15:0] returned;
    bit lost;
    int stall;
    op = entry[127:120];
    a = entry[119:96];
    b = entry[95:64];
    c = entry[63:0];
    finished = 1'b0;
    case (op)
      OP_END: finished = 1'b1;
      OP_NOTE: $display("cycle %0d: step %s", cycle, note_text({b, c}));
      OP_RING_FRAME: ring_frame(a[15:0], b[15:0], 1'b0, returned, lost);
      OP_RING_READ: begin
        ring_frame(a[15:0], 16'(next_ring()), 1'b0, value, lost);
        if ((value & c[31:16]) !== (c[15:0] & c[31:16]))
          fail($sformatf("register %02h reads %04h, expected %04h under mask %04h",
                         a[7:0], value, c[15:0], c[31:16]));
      end
      OP_RING_POLL: ring_poll(a[15:0], c[15:0], c[31:16], int'(b));
      OP_BEATS: begin
        for (int i = 0; i < int'(b); i++) begin
          ce_queue.push_back(int'(a) + i);
          ce_gap_queue.push_back(int'(c[7:0]));
        end
        if (c[8]) begin
          measure_first = int'(a);
          measure_last = int'(a) + int'(b) - 1;
          measure_done = 1'b0;
        end
        if (c[10])
          wait_beats(int'(c[63:32]));
      end
      OP_WAIT_BEATS: wait_beats(int'(b));
      OP_DESCS: begin
        for (int i = 0; i < int'(b); i++) begin
          desc_queue.push_back(int'(a) + i);
          desc_gap_queue.push_back(int'(c[7:0]));
        end
        if (c[10])
          wait_descs(int'(c[63:32]));
      end
      OP_WAIT_DESCS: wait_descs(int'(b));
      OP_WAIT_CYCLES: wait_cycles(int'(a));
      OP_STROBE: begin
        @(negedge clk);
        slot_strobe = 1'b1;
        slot_symbol = a[15:0];
        @(negedge clk);
        slot_strobe = 1'b0;
        slot_symbol = 16'(next_ring());
      end
      OP_LEVEL: begin
        @(negedge clk);
        droop_sensor_env::level = a[7:0];
      end
      OP_RPT_MODE: begin
        if (a == 3) begin
          rpt_resume_mode = rpt_mode == 3 ? rpt_resume_mode : rpt_mode;
          rpt_low_left = int'(b);
        end
        rpt_param = int'(b);
        rpt_mode = int'(a);
      end
      OP_WAIT_REPORTS: wait_reports(int'(a), int'(b));
      OP_CORE_RESET: core_reset(int'(a), int'(b), int'(c[63:32]), int'(c[31:0]));
      OP_RING_RESET: ring_reset(int'(a), int'(b), c);
      OP_FIGURE: report_figure(int'(a), int'(b));
      OP_ALARM_PULSES: begin
        alarm_low_min = int'(b[15:0]);
        alarm_low_max = int'(b[31:16]);
        alarm_gap_min = int'(c[15:0]);
        alarm_gap_max = int'(c[31:16]);
        alarm_low_level = c[39:32];
        alarm_high_level = c[47:40];
        alarm_pulses_left = int'(a);
      end
      OP_WAIT_ALARMS: begin
        while (alarm_pulses_left > 0)
          @(posedge clk);
      end
      OP_DESC_STALL: begin
        stall = 0;
        for (int i = 0; i < int'(c[63:32]); i++)
          stall += desc_stall[int'(a) + i];
        $display("cycle %0d: descriptors %0d to %0d waited %0d cycles", cycle, a, a + c[63:32] - 1, stall);
        if (stall < int'(b))
          fail($sformatf("descriptors from %0d waited %0d cycles, expected at least %0d", a, stall, b));
        if (c[31:0] != 0 && stall > int'(c[31:0]))
          fail($sformatf("descriptors from %0d waited %0d cycles, expected at most %0d", a, stall, c[31:0]));
      end
      OP_SCAN: begin
        @(negedge clk);
        scan_mode = a[0];
        scan_en = a[1];
      end
      OP_CHECK_READY: begin
        @(posedge clk);
        if (b[0] && ce_ready !== a[0])
          fail($sformatf("ce_ready is %b, expected %b", ce_ready, a[0]));
        if (b[1] && desc_ready !== a[1])
          fail($sformatf("desc_ready is %b, expected %b", desc_ready, a[1]));
      end
      OP_CHECK_REGS: check_registers();
      OP_WAIT_READY: wait_ready(int'(b));
      OP_WRITE_RESET: write_then_reset(a[15:0], b[15:0], int'(b[31:16]), int'(c[7:0]));
      OP_WATCHDOG: watchdog_cycles = cycle + longint'(a) * 1000;
      OP_CHECK_BEAT_RATE: check_beat_rate(int'(a), int'(b));
      OP_EXPECTS: begin
        expect_count = int'(a);
        $display("case %s: %0d expected reports", test_name, expect_count);
      end
      OP_CHECK_BURST: check_burst(int'(a));
      OP_WAIT_AFTER_WORD: wait_after_word(int'(a));
      OP_CHECK_FIRST: check_first(int'(a), int'(b));
      OP_ALIGN: align_cycles(int'(a));
      default: fail($sformatf("unknown script operation %02h", op));
    endcase
  endtask

  // Main sequence

  initial begin : main
    string folder;
    bit finished;
    int pc;

    // Drive every input from time zero
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    slot_strobe = 1'b0;
    slot_symbol = '0;
    ring_in = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    droop_sensor_env::level = 8'hFF;
    for (int i = 0; i < DESC_DEPTH; i++)
      desc_stall[i] = 0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_state[i] = 0;
    reset_shadow();

    // Read the case
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    ce_random = ce_random ^ (seed * 32'h9E37_79B9);
    desc_random = desc_random ^ (seed * 32'h85EB_CA6B);
    rpt_random = rpt_random ^ (seed * 32'hC2B2_AE35);
    ring_random = ring_random ^ (seed * 32'h27D4_EB2F);
    alarm_random = alarm_random ^ (seed * 32'h1656_67B1);
    folder = {"tests/cases/", test_name, "/"};
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    $readmemh({folder, "script.hex"}, script);
    $readmemh({folder, "beats.hex"}, beats);
    $readmemh({folder, "descs.hex"}, descs);
    $readmemh({folder, "expect.hex"}, expects);

    // Power up with both resets, ring first out
    repeat (6) @(posedge clk_ring);
    #0.7;
    rst_ring_n = 1'b1;
    repeat (9) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    powered = 1'b1;
    ring_rx.delete();
    ring_rx_cycle.delete();

    // Run the script
    pc = 0;
    finished = 1'b0;
    while (!finished && pc < SCRIPT_DEPTH) begin
      if ($isunknown(script[pc])) begin
        fail($sformatf("script line %0d is unknown", pc));
        finished = 1'b1;
      end else begin
        run_step(script[pc], finished);
      end
      pc++;
    end

    // Check that every expected report came out
    ring_drain_unexpected();
    for (int i = 0; i < expect_count; i++) begin
      if (expect_state[i] == 0)
        fail($sformatf("never sent: %s", report_text(expects[i][127:96], expects[i][95:64])));
    end
    if (have_word0)
      fail($sformatf("report word 0 %08h without word 1 at the end", word0));
    $display("cycle %0d: %0d beats, %0d descriptors, %0d report words, %0d reports",
             cycle, ce_transfers, desc_transfers, rpt_words, reports_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
