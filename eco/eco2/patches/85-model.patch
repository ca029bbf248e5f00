ECO 2 model: the STATUS3 report counters saturate at 255 in the reference model, with unit tests
diff -ruN a/model/csi_model.py b/model/csi_model.py
--- a/model/csi_model.py
+++ b/model/csi_model.py
@@ -67,6 +67,9 @@
 }
 ALARM_COUNT_MAX = 0xFFFF
 
+# Largest count of each STATUS3 field
+REPORT_COUNT_MAX = 0xFF
+
 REASON_LATE = 0
 REASON_NO_CPU = 1
 
@@ -350,7 +353,8 @@
     """Return the value a ring read gives for a writable or unmapped address.
 
     registers maps address to the value written. Read-only status registers
-    raise KeyError; DroopStats gives ALARM_COUNT and MARGIN_LOW.
+    raise KeyError; ReportCounters gives STATUS3, and DroopStats gives
+    ALARM_COUNT and MARGIN_LOW.
     """
     if address in REGISTER_RESET:
         return registers.get(address, REGISTER_RESET[address])
@@ -380,6 +384,34 @@
     raise ValueError(f"{address:#04x} is not a status register with fields")
 
 
+# Report counters
+
+class ReportCounters:
+    """Reports sent and reports omitted of STATUS3, as csi_sched counts them.
+
+    Each report counts once its word 1 has transferred. Both counts stop at
+    REPORT_COUNT_MAX, each on its own, and a core reset clears them.
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        """Apply a core reset; a ring reset leaves the counts alone."""
+        self.sent = 0
+        self.omitted = 0
+
+    def count(self, omitted):
+        """Count one report sent, omitted or not."""
+        self.sent = min(self.sent + 1, REPORT_COUNT_MAX)
+        if omitted:
+            self.omitted = min(self.omitted + 1, REPORT_COUNT_MAX)
+
+    def read(self):
+        """Return what a ring read of STATUS3 gives."""
+        return put_field(self.omitted, 8, 8, "reports omitted") | put_field(self.sent, 0, 8, "reports sent")
+
+
 # Droop sensor and statistics
 
 def sensor_fields(ctrl):
diff -ruN a/model/test_csi_model.py b/model/test_csi_model.py
--- a/model/test_csi_model.py
+++ b/model/test_csi_model.py
@@ -400,6 +400,70 @@
     assert all(t["report"] == 4 for t in tags)
 
 
+# Report counters
+
+def count_reports(counters, sent, omitted):
+    """Count reports not omitted, then omitted ones."""
+    for _ in range(sent - omitted):
+        counters.count(0)
+    for _ in range(omitted):
+        counters.count(1)
+
+
+def test_report_counts_read_zero_after_reset():
+    counters = m.ReportCounters()
+    assert (counters.sent, counters.omitted, counters.read()) == (0, 0, 0x0000)
+    assert m.REPORT_COUNT_MAX == 0xFF
+
+
+def test_report_counts_fill_the_status3_fields():
+    counters = m.ReportCounters()
+    for omitted in (1, 0, 0, 1, 0):
+        counters.count(omitted)
+    assert counters.read() == 0x0205
+    assert m.decode_status(m.STATUS3, counters.read()) == {"reports_sent": 5, "reports_omitted": 2}
+
+
+def test_report_counts_saturate_at_255():
+    counters = m.ReportCounters()
+    reads = []
+    for _ in range(300):
+        counters.count(1)
+        reads.append(counters.read())
+    assert reads[252:256] == [0xFDFD, 0xFEFE, 0xFFFF, 0xFFFF]
+    assert reads[-1] == 0xFFFF
+
+
+def test_sent_saturates_first_and_omitted_counts_on():
+    counters = m.ReportCounters()
+    count_reports(counters, 254, 214)
+    assert counters.read() == 0xD6FE
+    counters.count(0)
+    assert counters.read() == 0xD6FF
+    count_reports(counters, 40, 40)
+    assert counters.read() == 0xFEFF
+    counters.count(1)
+    assert counters.read() == 0xFFFF
+    count_reports(counters, 16, 8)
+    assert (counters.sent, counters.omitted) == (0xFF, 0xFF)
+
+
+def test_reports_not_omitted_leave_the_omitted_count():
+    counters = m.ReportCounters()
+    count_reports(counters, 300, 0)
+    assert counters.read() == 0x00FF
+
+
+def test_core_reset_clears_the_report_counts():
+    counters = m.ReportCounters()
+    count_reports(counters, 310, 264)
+    assert counters.read() == 0xFFFF
+    counters.reset()
+    assert counters.read() == 0x0000
+    counters.count(1)
+    assert counters.read() == 0x0101
+
+
 # Droop statistics
 
 def enabled_pipeline(level, ctrl=0x81, trim=0x80):
