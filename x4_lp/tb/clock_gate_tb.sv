// Clock gate checks of the low-power revision
module clock_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 32;
  localparam int GATES = 6;
  localparam int ENGINES = 4;

  // Edges without activity before a unit counts as drained, and the drained stretch that must be seen
  localparam int DRAIN_EDGES = 64;
  localparam int DRAINED_WINDOW = 64;

  // Edges after a unit takes work within which its gated clock must pass
  localparam int TRAFFIC_EDGES = 3;

  // Edges before a reset within which an SRAM access makes it a reset in traffic
  localparam int TRAFFIC_LOOKBACK = 64;

  localparam int PROGRESS_EDGES = 5000;
  localparam int SHOWN_VIOLATIONS = 8;

  // Sample point after each core edge, inside the high phase
  localparam realtime SETTLE = 0.1;

  // Run a case of the testbench and watch inside it
  csi_engine_tb bench ();

  // SRAM clock pins and chip enables
  wire   macro_pin [MACROS];
  wire   macro_ce [MACROS];
  string macro_name [MACROS];

  for (genvar b = 0; b < 16; b++) begin : g_bank
    assign macro_pin[b] = bench.dut.u_snap_store.g_bank[b].u_bank.u_macro.clk;
    assign macro_ce[b] = bench.dut.u_snap_store.g_bank[b].u_bank.u_macro.ce_in;
    initial macro_name[b] = $sformatf("u_snap_store.g_bank[%0d].u_bank", b);
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_codebook
    assign macro_pin[16 + 2 * e] = bench.dut.g_engine[e].u_mx_engine.u_codebook_ping.u_macro.clk;
    assign macro_ce[16 + 2 * e] = bench.dut.g_engine[e].u_mx_engine.u_codebook_ping.u_macro.ce_in;
    assign macro_pin[17 + 2 * e] = bench.dut.g_engine[e].u_mx_engine.u_codebook_pong.u_macro.clk;
    assign macro_ce[17 + 2 * e] = bench.dut.g_engine[e].u_mx_engine.u_codebook_pong.u_macro.ce_in;
    initial begin
      macro_name[16 + 2 * e] = $sformatf("g_engine[%0d].u_mx_engine.u_codebook_ping", e);
      macro_name[17 + 2 * e] = $sformatf("g_engine[%0d].u_mx_engine.u_codebook_pong", e);
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_sum
    assign macro_pin[24 + r] = bench.dut.u_csi_reduce.g_rank[r].u_sum.u_macro.clk;
    assign macro_ce[24 + r] = bench.dut.u_csi_reduce.g_rank[r].u_sum.u_macro.ce_in;
    initial macro_name[24 + r] = $sformatf("u_csi_reduce.g_rank[%0d].u_sum", r);
  end

  assign macro_pin[28] = bench.dut.u_csi_sched.u_state_ram.u_macro.clk;
  assign macro_ce[28] = bench.dut.u_csi_sched.u_state_ram.u_macro.ce_in;
  assign macro_pin[29] = bench.dut.u_csi_sched.u_job_ram.u_macro.clk;
  assign macro_ce[29] = bench.dut.u_csi_sched.u_job_ram.u_macro.ce_in;
  assign macro_pin[30] = bench.dut.u_rpt_format.u_buffer_ping.u_macro.clk;
  assign macro_ce[30] = bench.dut.u_rpt_format.u_buffer_ping.u_macro.ce_in;
  assign macro_pin[31] = bench.dut.u_rpt_format.u_buffer_pong.u_macro.clk;
  assign macro_ce[31] = bench.dut.u_rpt_format.u_buffer_pong.u_macro.ce_in;

  initial begin
    macro_name[28] = "u_csi_sched.u_state_ram";
    macro_name[29] = "u_csi_sched.u_job_ram";
    macro_name[30] = "u_rpt_format.u_buffer_ping";
    macro_name[31] = "u_rpt_format.u_buffer_pong";
  end

  // Register-group gates: gated clock, the unit's reset and scan enable, work taken and activity
  wire   gate_clock [GATES];
  wire   gate_reset_n [GATES];
  wire   gate_scan [GATES];
  wire   gate_work [GATES];
  wire   gate_busy [GATES];
  string gate_name [GATES];

  // An engine takes work when it issues a snapshot read, which its gated pipeline follows. It is busy
  // while it holds a job, is offered one, reads or hands out a metric.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_gate
    assign gate_clock[e] = bench.dut.g_engine[e].u_mx_engine.u_icg.gclk;
    assign gate_reset_n[e] = bench.dut.g_engine[e].u_mx_engine.rst_n;
    assign gate_scan[e] = bench.dut.g_engine[e].u_mx_engine.scan_en;
    assign gate_work[e] = bench.dut.g_engine[e].u_mx_engine.rd_valid;
    assign gate_busy[e] = bench.dut.g_engine[e].u_mx_engine.rd_valid
                          || bench.dut.g_engine[e].u_mx_engine.metric_valid
                          || bench.dut.g_engine[e].u_mx_engine.job_valid
                          || bench.dut.g_engine[e].u_mx_engine.held_reports != 8'd0;
    initial gate_name[e] = $sformatf("g_engine[%0d].u_mx_engine.u_icg", e);
  end

  // The reduction takes metrics, start words and exponent writes, and is busy until its last result
  assign gate_clock[4] = bench.dut.u_csi_reduce.u_icg.gclk;
  assign gate_reset_n[4] = bench.dut.u_csi_reduce.rst_n;
  assign gate_scan[4] = bench.dut.u_csi_reduce.scan_en;
  assign gate_work[4] = (|bench.dut.u_csi_reduce.metric_valid) || bench.dut.u_csi_reduce.start_valid
                        || bench.dut.u_csi_reduce.exp_wr_valid;
  assign gate_busy[4] = gate_work[4] || bench.dut.u_csi_reduce.done_valid;

  // The formatter takes report entries, and is busy while one is offered or a word waits at its output
  assign gate_clock[5] = bench.dut.u_rpt_format.u_icg.gclk;
  assign gate_reset_n[5] = bench.dut.u_rpt_format.rst_n;
  assign gate_scan[5] = bench.dut.u_rpt_format.scan_en;
  assign gate_work[5] = bench.dut.u_rpt_format.push_valid && bench.dut.u_rpt_format.push_ready;
  assign gate_busy[5] = bench.dut.u_rpt_format.push_valid || bench.dut.u_rpt_format.rpt_valid;

  initial begin
    gate_name[4] = "u_csi_reduce.u_icg";
    gate_name[5] = "u_rpt_format.u_icg";
  end

  // Rising edges at every clock pin
  longint  macro_rises [MACROS];
  realtime macro_rise_time [MACROS];
  longint  gate_rises [GATES];
  realtime gate_rise_time [GATES];

  for (genvar i = 0; i < MACROS; i++) begin : g_macro_edges
    always @(posedge macro_pin[i]) begin
      macro_rises[i]++;
      macro_rise_time[i] = $realtime;
    end
  end

  for (genvar g = 0; g < GATES; g++) begin : g_gate_edges
    always @(posedge gate_clock[g]) begin
      gate_rises[g]++;
      gate_rise_time[g] = $realtime;
    end
  end

  // Counts of each SRAM pin
  longint macro_seen [MACROS];
  longint macro_enabled [MACROS];
  longint macro_idle [MACROS];
  longint macro_unknown [MACROS];
  longint macro_violations [MACROS];
  logic   macro_ce_edge [MACROS];

  // Counts of each gate
  longint gate_seen [GATES];
  longint gate_passed [GATES];
  longint gate_stopped [GATES];
  longint gate_reset_cycles [GATES];
  longint gate_scan_cycles [GATES];
  longint gate_scan_drained [GATES];
  longint gate_work_events [GATES];
  longint gate_drained [GATES];
  longint gate_drained_run [GATES];
  longint gate_drained_longest [GATES];
  longint gate_last_busy [GATES];
  longint gate_last_reset [GATES];
  longint gate_work_pending [GATES];
  longint gate_violations [GATES];
  logic   gate_reset_edge [GATES];
  logic   gate_scan_edge [GATES];
  logic   gate_work_edge [GATES];
  logic   gate_busy_edge [GATES];

  // Violations by check, for the final lines
  int     check_count [string];
  string  check_first [string];

  longint edges = 0;
  longint bench_cycle = 0;
  realtime edge_time = 0.0;
  longint last_access = -1000000;

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  task automatic violation(input string check, input string place, input string text);
    string key;
    key = {check, " ", place};
    if (!check_count.exists(key)) begin
      check_count[key] = 0;
      check_first[key] = $sformatf("cycle %0d: %s", bench_cycle, text);
    end
    check_count[key]++;
    if (check_count[key] <= SHOWN_VIOLATIONS)
      $display("clock gate: cycle %0d: %s at %s: %s", bench_cycle, check, place, text);
  endtask

  initial begin
    for (int g = 0; g < GATES; g++)
      gate_work_pending[g] = -1;
  end

  // Reset episodes, each from the first core edge that sees its pin low to the first edge after it ends
  bit     expect_core_alone = 1'b0;
  bit     expect_ring_alone = 1'b0;
  bit     core_open = 1'b0;
  bit     core_alone = 1'b0;
  longint core_start = 0;
  longint core_accesses = 0;
  longint core_traffic_before = 0;
  bit     ring_open = 1'b0;
  bit     ring_alone = 1'b0;
  longint ring_start = 0;
  longint ring_accesses = 0;
  longint ring_traffic_before = 0;
  int     core_alone_done = 0;
  int     ring_alone_done = 0;
  int     core_together_done = 0;
  int     ring_together_done = 0;
  longint core_violations = 0;
  longint ring_violations = 0;
  longint total_violations = 0;

  // SRAMs that the case never enables pass the coverage check in a run told to expect only what it reaches
  bit     reached_only = 1'b0;
  int     known_pins = 0;

  // Scan shift windows: one in traffic, one once every gated unit has drained
  int     scan_at = -1;
  int     scan_cycles = 200;
  int     quiet_cycles = -1;
  bit     all_drained = 1'b0;
  bit     scan_active = 1'b0;
  string  scan_kind = "";
  bit     traffic_done = 1'b0;
  bit     quiet_done = 1'b0;
  longint traffic_start = 0;
  longint traffic_checks = 0;
  longint traffic_accesses = 0;
  longint quiet_start = 0;

  initial begin
    expect_core_alone = $test$plusargs("expect_core_reset");
    expect_ring_alone = $test$plusargs("expect_ring_reset");
    reached_only = $test$plusargs("sram_coverage=reached");
    if ($value$plusargs("scan_at=%d", scan_at))
      void'($value$plusargs("scan_cycles=%d", scan_cycles));
    void'($value$plusargs("scan_quiet_cycles=%d", quiet_cycles));
    $display("clock gate: %0d SRAM clock pins and %0d register-group gates watched%s%s%s", MACROS, GATES,
             expect_core_alone ? ", core reset alone expected" : "",
             expect_ring_alone ? ", ring reset alone expected" : "",
             scan_at >= 0 ? $sformatf(", scan shift from cycle %0d for %0d cycles", scan_at, scan_cycles) : "",
             quiet_cycles >= 0 ? $sformatf(", scan shift for %0d cycles once every unit has drained", quiet_cycles) : "");
  end

  // Hold the tester's scan pins for a number of core cycles
  // Force both and put back the bench's own values after the release, because a released variable
  // keeps the forced value until its next assignment.
  task automatic hold_scan(input string kind, input int cycles, output longint start);
    logic scan_en_before;
    logic scan_mode_before;
    @(negedge bench.clk);
    scan_en_before = bench.scan_en;
    scan_mode_before = bench.scan_mode;
    force bench.scan_mode = 1'b1;
    force bench.scan_en = 1'b1;
    start = bench.cycle;
    scan_kind = kind;
    scan_active = 1'b1;
    $display("clock gate: cycle %0d: scan shift %s starts, scan_en and scan_mode held at 1", bench.cycle, kind);
    repeat (cycles) @(negedge bench.clk);
    release bench.scan_en;
    release bench.scan_mode;
    bench.scan_en = scan_en_before;
    bench.scan_mode = scan_mode_before;
    scan_active = 1'b0;
    $display("clock gate: cycle %0d: scan shift %s ends after %0d cycles", bench.cycle, kind, bench.cycle - start);
  endtask

  initial begin : scan_in_traffic
    if (scan_at >= 0) begin
      wait (bench.cycle >= scan_at && !scan_active);
      hold_scan("in traffic", scan_cycles, traffic_start);
      traffic_done = 1'b1;
    end
  end

  // Open the quiet window where the test enable alone can pass the clock of each gate
  initial begin : scan_in_quiet
    if (quiet_cycles >= 0) begin
      wait (bench.powered && all_drained && !scan_active);
      hold_scan("with every gated unit drained", quiet_cycles, quiet_start);
      quiet_done = 1'b1;
    end
  end

  // Check every pin at every core edge
  always @(posedge bench.clk) begin : edge_check
    longint rises;
    bit     rose_at_edge;
    bit     any_access;
    bit     pin_core_reset;
    bit     pin_ring_reset;
    bit     unit_core_reset;
    bit     ring_domain_reset;
    bit     drained;
    longint violations_before;
    bit     every_drained;

    // Take the enables, resets and activity that the flops see at this edge
    edge_time = $realtime;
    bench_cycle = bench.cycle;
    for (int i = 0; i < MACROS; i++)
      macro_ce_edge[i] = macro_ce[i];
    for (int g = 0; g < GATES; g++) begin
      gate_reset_edge[g] = !gate_reset_n[g];
      gate_scan_edge[g] = gate_scan[g];
      gate_work_edge[g] = gate_work[g];
      gate_busy_edge[g] = gate_busy[g];
    end
    pin_core_reset = bench.rst_n === 1'b0;
    pin_ring_reset = bench.rst_ring_n === 1'b0;
    unit_core_reset = bench.dut.core_rst_n !== 1'b1;
    ring_domain_reset = bench.dut.ring_rst_n !== 1'b1;

    // Let every gated clock of this edge rise
    #(SETTLE);
    violations_before = total_violations;
    any_access = 1'b0;
    known_pins = 0;
    every_drained = 1'b1;

    // Check each SRAM pin against its enable
    for (int i = 0; i < MACROS; i++) begin
      rises = macro_rises[i] - macro_seen[i];
      macro_seen[i] = macro_rises[i];
      rose_at_edge = rises == 1 && macro_rise_time[i] == edge_time;
      if (!$isunknown(macro_ce_edge[i]))
        known_pins++;
      if (macro_ce_edge[i] === 1'b1) begin
        macro_enabled[i]++;
        any_access = 1'b1;
        if (!rose_at_edge) begin
          macro_violations[i]++;
          total_violations++;
          violation("sram-enabled", macro_name[i],
                    $sformatf("ce_in 1 but %0d rising edges, the last at %0.3f ns, with the core edge at %0.3f ns",
                              rises, macro_rise_time[i], edge_time));
        end
      end else if (macro_ce_edge[i] === 1'b0) begin
        macro_idle[i]++;
        if (rises != 0 || macro_pin[i] !== 1'b0) begin
          macro_violations[i]++;
          total_violations++;
          violation("sram-idle", macro_name[i],
                    $sformatf("ce_in 0 but %0d rising edges since the last check and the pin at %b", rises,
                              macro_pin[i]));
        end
      end else begin
        macro_unknown[i]++;
        if (bench.powered && !unit_core_reset) begin
          macro_violations[i]++;
          total_violations++;
          violation("sram-unknown", macro_name[i], $sformatf("ce_in is %b out of reset", macro_ce_edge[i]));
        end
      end
    end
    if (any_access)
      last_access = edges;

    // Check each register-group gate
    for (int g = 0; g < GATES; g++) begin
      rises = gate_rises[g] - gate_seen[g];
      gate_seen[g] = gate_rises[g];
      rose_at_edge = rises == 1 && gate_rise_time[g] == edge_time;
      if (rose_at_edge)
        gate_passed[g]++;
      else
        gate_stopped[g]++;

      // Pass in every cycle of the unit's reset
      if (gate_reset_edge[g] !== 1'b0) begin
        gate_reset_cycles[g]++;
        gate_last_reset[g] = edges;
        if (!rose_at_edge) begin
          gate_violations[g]++;
          total_violations++;
          violation("gate-reset", gate_name[g], "no clock edge while the unit's reset is asserted");
        end
      end

      // Pass in every cycle of scan shift
      if (gate_scan_edge[g] !== 1'b0) begin
        gate_scan_cycles[g]++;
        if (!rose_at_edge) begin
          gate_violations[g]++;
          total_violations++;
          violation("gate-scan", gate_name[g], "no clock edge with scan_en at 1");
        end
      end

      // Pass soon after the unit takes work
      if (gate_work_edge[g] === 1'b1) begin
        gate_work_events[g]++;
        if (gate_work_pending[g] < 0)
          gate_work_pending[g] = edges;
      end
      if (rose_at_edge)
        gate_work_pending[g] = -1;
      else if (gate_work_pending[g] >= 0 && edges - gate_work_pending[g] >= TRAFFIC_EDGES) begin
        gate_violations[g]++;
        total_violations++;
        violation("gate-traffic", gate_name[g],
                  $sformatf("work taken %0d edges ago and no clock edge since", edges - gate_work_pending[g]));
        gate_work_pending[g] = -1;
      end

      // Stay stopped once the unit has drained
      if (gate_busy_edge[g] !== 1'b0)
        gate_last_busy[g] = edges;
      drained = edges - gate_last_busy[g] > DRAIN_EDGES && edges - gate_last_reset[g] > DRAIN_EDGES;
      if (!drained)
        every_drained = 1'b0;
      if (drained && gate_scan_edge[g] === 1'b1)
        gate_scan_drained[g]++;
      if (drained && gate_scan_edge[g] === 1'b0) begin
        gate_drained[g]++;
        gate_drained_run[g]++;
        if (gate_drained_run[g] > gate_drained_longest[g])
          gate_drained_longest[g] = gate_drained_run[g];
        if (rises != 0) begin
          gate_violations[g]++;
          total_violations++;
          violation("gate-drained", gate_name[g],
                    $sformatf("clock edge %0d edges after the unit's last activity", edges - gate_last_busy[g]));
        end
      end else begin
        gate_drained_run[g] = 0;
      end
    end

    // Follow a core reset from its pin falling to the first edge out of it
    if (bench.powered && !core_open && pin_core_reset) begin
      core_open = 1'b1;
      core_alone = !pin_ring_reset;
      core_start = bench_cycle;
      core_accesses = 0;
      core_traffic_before = edges - last_access;
      core_violations = 0;
      $display("clock gate: cycle %0d: core reset pin low%s, last SRAM access %0d cycles before", bench_cycle,
               core_alone ? " alone" : " with the ring reset", core_traffic_before);
    end
    if (core_open) begin
      if (pin_ring_reset)
        core_alone = 1'b0;
      if (any_access)
        core_accesses++;
      core_violations += total_violations - violations_before;
      if (!pin_core_reset && !unit_core_reset) begin
        core_open = 1'b0;
        if (core_alone) begin
          if (core_traffic_before <= TRAFFIC_LOOKBACK)
            core_alone_done++;
        end else begin
          core_together_done++;
        end
        $display("clock gate: cycle %0d: first cycle after the %s core reset from cycle %0d checked at %0d of %0d SRAM pins, %0d cycles with SRAM accesses in the reset, %0d violations",
                 bench_cycle, core_alone ? "lone" : "shared", core_start, known_pins, MACROS, core_accesses,
                 core_violations);
      end
    end

    // Follow a ring reset from its pin falling to the first core edge after the ring domain leaves it
    if (bench.powered && !ring_open && pin_ring_reset) begin
      ring_open = 1'b1;
      ring_alone = !pin_core_reset;
      ring_start = bench_cycle;
      ring_accesses = 0;
      ring_traffic_before = edges - last_access;
      ring_violations = 0;
      $display("clock gate: cycle %0d: ring reset pin low%s, last SRAM access %0d cycles before", bench_cycle,
               ring_alone ? " alone" : " with the core reset", ring_traffic_before);
    end
    if (ring_open) begin
      if (pin_core_reset)
        ring_alone = 1'b0;
      if (any_access)
        ring_accesses++;
      ring_violations += total_violations - violations_before;
      if (!pin_ring_reset && !ring_domain_reset) begin
        ring_open = 1'b0;
        if (ring_alone) begin
          if (ring_traffic_before <= TRAFFIC_LOOKBACK || ring_accesses > 0)
            ring_alone_done++;
        end else begin
          ring_together_done++;
        end
        $display("clock gate: cycle %0d: first core cycle after the %s ring reset from cycle %0d checked at %0d of %0d SRAM pins, %0d cycles with SRAM accesses in the reset, %0d violations",
                 bench_cycle, ring_alone ? "lone" : "shared", ring_start, known_pins, MACROS, ring_accesses,
                 ring_violations);
      end
    end

    // Count the SRAM traffic of the window in traffic
    all_drained = every_drained;
    if (scan_active && scan_kind == "in traffic") begin
      traffic_checks++;
      if (any_access)
        traffic_accesses++;
    end

    edges++;
    if (edges % PROGRESS_EDGES == 0)
      $display("clock gate: cycle %0d: %0d edges checked, %0d violations", bench_cycle, edges, total_violations);
  end

  // Summarize each pin and gate, then give the verdict
  final begin
    string failures [$];
    string key;
    longint enabled_total;
    longint idle_total;
    enabled_total = 0;
    idle_total = 0;
    $display("clock gate: %0d core edges checked", edges);
    for (int i = 0; i < MACROS; i++) begin
      enabled_total += macro_enabled[i];
      idle_total += macro_idle[i];
      $display("clock gate: sram %s enabled %7d idle %7d unknown %4d violations %0d", padded(macro_name[i], 42),
               macro_enabled[i], macro_idle[i], macro_unknown[i], macro_violations[i]);
      if (macro_enabled[i] == 0 && macro_idle[i] != 0 && reached_only)
        $display("clock gate: sram %s not enabled by case %s, checked idle only", macro_name[i], bench.test_name);
      else if (macro_enabled[i] == 0 || macro_idle[i] == 0)
        failures.push_back($sformatf("sram-coverage %s: enabled %0d and idle %0d cycles, both are needed",
                                     macro_name[i], macro_enabled[i], macro_idle[i]));
    end
    $display("clock gate: SRAM pins checked in %0d enabled and %0d idle cycles", enabled_total, idle_total);
    for (int g = 0; g < GATES; g++) begin
      $display("clock gate: gate %s passed %7d stopped %7d reset %5d scan %4d (%0d drained) work %6d drained %7d (longest %0d) violations %0d",
               padded(gate_name[g], 34), gate_passed[g], gate_stopped[g], gate_reset_cycles[g], gate_scan_cycles[g],
               gate_scan_drained[g], gate_work_events[g], gate_drained[g], gate_drained_longest[g],
               gate_violations[g]);
      if (gate_reset_cycles[g] == 0)
        failures.push_back($sformatf("gate-coverage %s: no cycle of the unit's reset checked", gate_name[g]));
      if (gate_work_events[g] == 0)
        failures.push_back($sformatf("gate-coverage %s: the unit never took work", gate_name[g]));
      if (gate_drained_longest[g] < DRAINED_WINDOW)
        failures.push_back($sformatf("gate-coverage %s: longest drained stretch %0d cycles, under %0d",
                                     gate_name[g], gate_drained_longest[g], DRAINED_WINDOW));
      if ((scan_at >= 0 || quiet_cycles >= 0) && gate_scan_cycles[g] == 0)
        failures.push_back($sformatf("gate-coverage %s: no scan shift cycle checked", gate_name[g]));
      if (quiet_cycles >= 0 && gate_scan_drained[g] == 0)
        failures.push_back($sformatf("gate-coverage %s: no scan shift cycle with the unit drained", gate_name[g]));
    end

    // Check that each scenario asked for was reached
    $display("clock gate: resets: %0d lone core resets in traffic, %0d lone ring resets in traffic, %0d core and %0d ring resets shared with the other pin",
             core_alone_done, ring_alone_done, core_together_done, ring_together_done);
    if (expect_core_alone && core_alone_done == 0)
      failures.push_back("scenario core-reset: no lone core reset in traffic ran to its first cycle after release");
    if (expect_ring_alone && ring_alone_done == 0)
      failures.push_back("scenario ring-reset: no lone ring reset in traffic ran to its first cycle after release");
    if (scan_at >= 0) begin
      $display("clock gate: scan shift in traffic from cycle %0d: %0d cycles checked, %0d with SRAM accesses",
               traffic_start, traffic_checks, traffic_accesses);
      if (!traffic_done)
        failures.push_back($sformatf("scenario scan-shift: the window at cycle %0d did not run to its end", scan_at));
      else if (traffic_accesses == 0)
        failures.push_back("scenario scan-shift: no SRAM access in the window, so it was not in traffic");
    end
    if (quiet_cycles >= 0) begin
      $display("clock gate: scan shift with every gated unit drained from cycle %0d: %0d cycles", quiet_start,
               quiet_cycles);
      if (!quiet_done)
        failures.push_back("scenario scan-quiet: no window with every gated unit drained ran to its end");
    end

    // Fail a run whose stimulus broke, since its checks may have stopped short
    if (bench.errors != 0)
      failures.push_back($sformatf("stimulus bench: %0d errors in case %s", bench.errors, bench.test_name));

    foreach (check_count[key])
      failures.push_back($sformatf("%s: %0d violations, first at %s", key, check_count[key], check_first[key]));

    if (failures.size() == 0) begin
      $display("CLOCK GATE PASS");
    end else begin
      foreach (failures[i])
        $display("CLOCK GATE FAIL %s", failures[i]);
    end
  end

endmodule
