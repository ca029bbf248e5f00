ECO 2 bench: the ring case expects saturated STATUS3 counts, and a new case, run after it, reads both counts before, at and after saturation and after a core reset
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -73,7 +73,7 @@
    "+test=ring_transfer",
    "+test=alarm",
    "+test=deadline",
-   "+test=ring"
+   "+test=ring +next=report_counts"
   ]
  },
  "spec": "doc/specification.rst",
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -126,6 +126,7 @@
         self.droop = model.DroopPipeline()
         self.droop.run(SENSOR_SETTLE)
         self.pulses_running = False
+        self.counters = model.ReportCounters()
 
     # Script steps
 
@@ -308,6 +309,7 @@
             self.descs.append(hold_desc)
         self.op(OP_CORE_RESET, cycles, beat_index, (len(hold_beats) << 32) | desc_index)
         self.epoch += 1
+        self.counters.reset()
         return beat_index, desc_index
 
     def ring_reset(self, cycles, frame_after=None, lone_header=None, reads=()):
@@ -361,6 +363,7 @@
         self.op(OP_SPLIT_RESET, ((1 if ring_first else 0) << 23) | gap, beat_index,
                 (len(hold_beats) << 32) | desc_index)
         self.epoch += 1
+        self.counters.reset()
         self.droop.core_reset()
         self.registers = dict(model.REGISTER_RESET)
         if held_write is not None:
@@ -383,6 +386,7 @@
 
     def expect(self, word0, word1, mask0=0xFFFFFFFF):
         self.expects.append((word0 << 96) | (word1 << 64) | (mask0 << 32) | (self.epoch & 0xFF))
+        self.counters.count(model.decode_report_words(word0, word1)["omitted"])
 
     def expect_report(self, rep, halves=None):
         halves = halves or self.halves
@@ -558,7 +562,7 @@
     mask = 0
     for name, field in fields.items():
         lsb, width = layout[name]
-        value |= (field & ((1 << width) - 1)) << lsb
+        value |= model.put_field(field, lsb, width, name)
         mask |= ((1 << width) - 1) << lsb
     return value, mask
 
@@ -568,6 +572,18 @@
     case.ring_poll(address, value, mask, tries)
 
 
+def check_report_counts(case, settle=64):
+    """Poll STATUS3 for the model's counts, then read it once more.
+
+    No report is in flight at a check, so the second read shows a count
+    that went on past the expected value.
+    """
+    value = case.counters.read()
+    case.ring_poll(model.STATUS3, value)
+    case.wait_cycles(settle)
+    case.ring_read(model.STATUS3, value)
+
+
 def check_statistics(case, settle=64):
     """Poll ALARM_COUNT and MARGIN_LOW for the model's values, then read both once more.
 
@@ -1667,22 +1683,21 @@
     poll_status(case, model.STATUS2, triggers=255, descriptors=255)
     poll_status(case, model.STATUS0, occupancy=4)
 
-    # Wrap the sent and omitted counters with reports that find no CPU
-    case.note("wrapping")
-    omitted = 0
+    # Saturate the sent and omitted counters with reports that find no CPU
+    case.note("full counts")
     for round_index in range(38):
         triggers = []
         for report in range(1, 8):
             triggers.append(model.make_trigger(report, round_index, 5, {2: 3}))
             case.expect_omitted(report, round_index, model.REASON_NO_CPU)
-            omitted += 1
 
         # Hold the round in the report buffer, so that its pointers wrap with entries queued
         case.rpt_mode(READY_LOW, 60)
         case.send_descs(triggers, wait=True)
         case.wait_reports(4000)
         case.check_burst(len(triggers))
-    poll_status(case, model.STATUS3, sent=omitted + 1, omitted=omitted)
+    assert len(case.expects) == 267 and case.counters.read() == 0xFFFF
+    check_report_counts(case)
 
     # Queue computed reports while rpt_ready is low, so that the report buffer's pointers wrap
     # with entries waiting. Computed entries reach the buffer more slowly than the output drains
@@ -1690,7 +1705,6 @@
     case.note("buffer wrap")
     assert case.epoch == 0
     burst = 7
-    sent = omitted + 1
     for offset in (3, 4):
 
         # Pad with omitted reports so that the wrap falls a few entries into the burst
@@ -1702,10 +1716,8 @@
             for report in range(1, 1 + min(7, padding - first)):
                 triggers.append(model.make_trigger(report, 200 + first, 5, {1: 1}))
                 case.expect_omitted(report, 200 + first, model.REASON_NO_CPU)
-                omitted += 1
             case.send_descs(triggers, wait=True)
             case.wait_reports(4000)
-        sent += padding
 
         # Give each slot a small snapshot and one unit
         case.ring_write(model.CPU_TOTAL, 31)
@@ -1729,8 +1741,82 @@
         case.wait_descs()
         case.wait_reports(6000)
         case.check_burst(burst)
-        sent += burst
-    poll_status(case, model.STATUS3, sent=sent, omitted=omitted)
+    check_report_counts(case)
+    case.end()
+    return case
+
+
+def send_reports(case, computed=0, omitted=0, due=0x0100):
+    """Trigger reports in rounds of one for each slot, and wait for every round's reports.
+
+    A computed report asks for no rank and finishes at once. An omitted one
+    asks for more CPUs than CPU_TOTAL holds. The two kinds are shuffled
+    over the rounds.
+    """
+    kinds = [False] * computed + [True] * omitted
+    case.rng.shuffle(kinds)
+    cpu_total = case.registers[model.CPU_TOTAL]
+    assert model.NUM_REPORTS <= cpu_total < 15
+    for first in range(0, len(kinds), model.NUM_REPORTS):
+        triggers = []
+        for report, omit in enumerate(kinds[first:first + model.NUM_REPORTS]):
+            if omit:
+                triggers.append(model.make_trigger(report, due, cpu_total + 1, {1: 1}))
+                case.expect_omitted(report, due, model.REASON_NO_CPU)
+            else:
+                quick = Report(report, 32, 16, None, None, {}, due, 1)
+                triggers.append(quick.trigger())
+                case.expect_report(quick)
+        case.send_descs(triggers, wait=True)
+        case.wait_reports(4000)
+
+
+def case_report_counts(seed):
+    """STATUS3 before, at and after the saturation of each count, and after a core reset."""
+    case = Case("report_counts", seed)
+    start(case, 60)
+    case.wait_ready()
+    check_report_counts(case)
+
+    # Saturate the sent count first, with computed reports among the omitted ones
+    case.note("sent full")
+    send_reports(case, computed=40, omitted=214)
+    assert case.counters.read() == 0xD6FE
+    check_report_counts(case)
+    send_reports(case, computed=1)
+    assert case.counters.read() == 0xD6FF
+    check_report_counts(case)
+
+    # Saturate the omitted count while the sent count holds
+    case.note("omitted full")
+    send_reports(case, omitted=40)
+    assert case.counters.read() == 0xFEFF
+    check_report_counts(case)
+    send_reports(case, omitted=1)
+    assert case.counters.read() == 0xFFFF
+    check_report_counts(case)
+
+    # Send both kinds with both counts full
+    case.note("both full")
+    send_reports(case, computed=8, omitted=8)
+    check_report_counts(case)
+    omitted = sum((expected >> 123) & 1 for expected in case.expects)
+    assert (len(case.expects), omitted) == (312, 263)
+
+    # Reset the core with an omitted trigger offered through the release, so that the first report
+    # after the reset counts from zero in both fields
+    case.note("core reset")
+    held = model.make_trigger(5, 0x0200, case.registers[model.CPU_TOTAL] + 1, {1: 1})
+    case.core_reset(8, hold_desc=held)
+    case.expect_omitted(5, 0x0200, model.REASON_NO_CPU)
+    case.wait_ready()
+    case.wait_descs()
+    case.wait_reports()
+    assert case.counters.read() == 0x0101
+    check_report_counts(case)
+    send_reports(case, computed=1, omitted=1)
+    assert case.counters.read() == 0x0203
+    check_report_counts(case)
     case.end()
     return case
 
@@ -1747,6 +1833,7 @@
     case_alarm,
     case_deadline,
     case_ring,
+    case_report_counts,
 ]
 
 
diff -ruN a/tb/csi_engine_tb.sv b/tb/csi_engine_tb.sv
--- a/tb/csi_engine_tb.sv
+++ b/tb/csi_engine_tb.sv
@@ -1614,46 +1614,33 @@
     endcase
   endtask
 
-  // Main sequence
+  // Cases of a run. A run can name a second case with +next=NAME, which runs after a second power-up,
+  // so that the bench keeps to the twelve runs that sign-off allows. The SRAMs keep what the first case
+  // wrote, so the second must load every codebook half that it reads, as every case does.
 
-  initial begin : main
-    string folder;
-    bit finished;
-    int pc;
+  int case_errors_before = 0;
 
-    // Drive every input from time zero
-    rst_n = 1'b0;
-    rst_ring_n = 1'b0;
-    slot_strobe = 1'b0;
-    slot_symbol = '0;
-    ring_in = '0;
-    ring_in_valid = 1'b0;
-    scan_en = 1'b0;
-    scan_mode = 1'b0;
-    scan_in = '0;
-    droop_sensor_env::level = 8'hFF;
-    for (int i = 0; i < DESC_DEPTH; i++)
-      desc_stall[i] = 0;
-    for (int i = 0; i < EXPECT_DEPTH; i++)
-      expect_state[i] = 0;
-    reset_shadow();
+  // Read the files of one case
+  task automatic read_case(input string name);
+    string folder;
+    folder = {"tests/cases/", name, "/"};
+    case_errors_before = errors;
 
-    // Read the case
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    ce_random = ce_random ^ (seed * 32'h9E37_79B9);
-    desc_random = desc_random ^ (seed * 32'h85EB_CA6B);
-    rpt_random = rpt_random ^ (seed * 32'hC2B2_AE35);
-    ring_random = ring_random ^ (seed * 32'h27D4_EB2F);
-    alarm_random = alarm_random ^ (seed * 32'h1656_67B1);
-    folder = {"tests/cases/", test_name, "/"};
-    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
+    // Mark the first script line, so that a case with no files fails rather than running the last case again
+    script[0] = '1;
+    expect_count = 0;
     $readmemh({folder, "script.hex"}, script);
     $readmemh({folder, "beats.hex"}, beats);
     $readmemh({folder, "descs.hex"}, descs);
     $readmemh({folder, "expect.hex"}, expects);
+    if (script[0][127:120] !== OP_EXPECTS) begin
+      fail($sformatf("no script for case %s in %s", name, folder));
+      script[0] = {OP_END, 120'd0};
+    end
+  endtask
 
-    // Power up with both resets, ring first out
+  // Release the ring reset, then the core reset, as at power-up
+  task automatic power_up();
     repeat (6) @(posedge clk_ring);
     #0.7;
     rst_ring_n = 1'b1;
@@ -1663,6 +1650,44 @@
     powered = 1'b1;
     ring_rx.delete();
     ring_rx_cycle.delete();
+  endtask
+
+  // Assert both resets after a case and put the bench's drivers and scoreboard back to their start
+  task automatic power_down();
+    wait (!release_busy);
+    ring_drain_unexpected();
+    @(negedge clk);
+    #0.13;
+    rst_n = 1'b0;
+    cancel_expectations();
+    ce_flush = 1'b1;
+    desc_flush = 1'b1;
+    @(posedge clk_ring);
+    #0.9;
+    rst_ring_n = 1'b0;
+    reset_shadow();
+    epoch = 0;
+    rpt_mode = 0;
+    rpt_low_left = 0;
+    rpt_resume_mode = 0;
+    alarm_pulses_left = 0;
+    measure_done = 1'b0;
+    held_write = 1'b0;
+    scan_en = 1'b0;
+    scan_mode = 1'b0;
+    slot_strobe = 1'b0;
+    droop_sensor_env::level = 8'hFF;
+    for (int i = 0; i < DESC_DEPTH; i++)
+      desc_stall[i] = 0;
+    for (int i = 0; i < EXPECT_DEPTH; i++)
+      expect_state[i] = 0;
+    $display("cycle %0d: both resets asserted for the next case", cycle);
+  endtask
+
+  // Run the script of the case read last, then check that every expected report came out
+  task automatic run_case();
+    bit finished;
+    int pc;
 
     // Run the script
     pc = 0;
@@ -1687,12 +1712,65 @@
     end
     if (have_word0)
       fail($sformatf("report word 0 %08h without word 1 at the end", word0));
+    $display("cycle %0d: case %s ends with %0d errors", cycle, test_name, errors - case_errors_before);
+  endtask
+
+  // Main sequence
+
+  initial begin : main
+    string next_name;
+    string names;
+    bit chained;
+
+    // Drive every input from time zero
+    rst_n = 1'b0;
+    rst_ring_n = 1'b0;
+    slot_strobe = 1'b0;
+    slot_symbol = '0;
+    ring_in = '0;
+    ring_in_valid = 1'b0;
+    scan_en = 1'b0;
+    scan_mode = 1'b0;
+    scan_in = '0;
+    droop_sensor_env::level = 8'hFF;
+    for (int i = 0; i < DESC_DEPTH; i++)
+      desc_stall[i] = 0;
+    for (int i = 0; i < EXPECT_DEPTH; i++)
+      expect_state[i] = 0;
+    reset_shadow();
+
+    // Read the case, and the one that follows it in the same run
+    void'($value$plusargs("test=%s", test_name));
+    chained = $value$plusargs("next=%s", next_name);
+    void'($value$plusargs("seed=%d", seed));
+    ce_random = ce_random ^ (seed * 32'h9E37_79B9);
+    desc_random = desc_random ^ (seed * 32'h85EB_CA6B);
+    rpt_random = rpt_random ^ (seed * 32'hC2B2_AE35);
+    ring_random = ring_random ^ (seed * 32'h27D4_EB2F);
+    alarm_random = alarm_random ^ (seed * 32'h1656_67B1);
+    names = chained ? {test_name, " and ", next_name} : test_name;
+    $display("test %s, seed %0d, clk period %0.3f ns", names, seed, period_ns);
+    read_case(test_name);
+
+    // Power up with both resets, ring first out, and run the case
+    power_up();
+    run_case();
+
+    // Run the next case from a second power-up
+    if (chained) begin
+      power_down();
+      test_name = next_name;
+      read_case(test_name);
+      power_up();
+      run_case();
+    end
+
     $display("cycle %0d: %0d beats, %0d descriptors, %0d report words, %0d reports",
              cycle, ce_transfers, desc_transfers, rpt_words, reports_seen);
     if (errors == 0)
       $display("BENCH PASS");
     else
-      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
+      $display("BENCH FAIL: %0d errors in %s", errors, names);
     $finish;
   end
 
