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
 
 
