ECO 1 model: ALARM_COUNT and MARGIN_LOW in the reference model, their checks in the cases, and unit tests
diff --git a/model/csi_model.py b/model/csi_model.py
index 0c65e4e..2b946df 100644
--- a/model/csi_model.py
+++ b/model/csi_model.py
@@ -38,6 +38,8 @@ ENGINE_SPAN_LO = 0x14
 ENGINE_SPAN_HI = 0x15
 UNITS_DONE_LO = 0x16
 UNITS_DONE_HI = 0x17
+ALARM_COUNT = 0x18
+MARGIN_LOW = 0x19
 
 REGISTER_RESET = {
     **{REPORT_SHAPE + r: 0x01FF for r in range(NUM_REPORTS)},
@@ -58,6 +60,13 @@ REGISTER_MASK = {
     SENSOR_TRIM: 0x00FF,
 }
 
+# Read-only droop statistics, as they read after a core reset
+STATISTICS_RESET = {
+    ALARM_COUNT: 0x0000,
+    MARGIN_LOW: 0x00FF,
+}
+ALARM_COUNT_MAX = 0xFFFF
+
 REASON_LATE = 0
 REASON_NO_CPU = 1
 
@@ -340,13 +349,13 @@ def decode_report_shape(value):
 def ring_register_value(registers, address):
     """Return the value a ring read gives for a writable or unmapped address.
 
-    registers maps address to the value written; read-only status registers
-    are not modelled and raise KeyError.
+    registers maps address to the value written. Read-only status registers
+    raise KeyError; DroopStats gives ALARM_COUNT and MARGIN_LOW.
     """
     if address in REGISTER_RESET:
         return registers.get(address, REGISTER_RESET[address])
-    if STATUS0 <= address <= UNITS_DONE_HI:
-        raise KeyError(f"status register {address:#04x} is not modelled")
+    if STATUS0 <= address <= MARGIN_LOW:
+        raise KeyError(f"status register {address:#04x} is not modelled here")
     return 0
 
 
@@ -371,6 +380,102 @@ def decode_status(address, value):
     raise ValueError(f"{address:#04x} is not a status register with fields")
 
 
+# Droop sensor and statistics
+
+def sensor_fields(ctrl):
+    """Return (enable, threshold) of a SENSOR_CTRL value."""
+    return get_field(ctrl, 0, 1), get_field(ctrl, 4, 4)
+
+
+def sensor_outputs(level, enable, threshold, trim):
+    """Return (margin, alarm) that the sensor gives at a clock edge from its level and pins.
+
+    An enabled sensor gives sat8(level + trim - 128) and raises the alarm
+    below threshold * 16; a disabled one gives 0 for both.
+    """
+    if not enable:
+        return 0, 0
+    margin = min(max(level + trim - 128, 0), 255)
+    return margin, int(margin < (threshold << 4))
+
+
+class DroopStats:
+    """ALARM_COUNT and MARGIN_LOW as droop_stats keeps them, one clock() for each core edge."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        """Apply a core reset; a ring reset leaves the statistics alone."""
+        self.alarm_prev = 0
+        self.alarm_count = STATISTICS_RESET[ALARM_COUNT]
+        self.enable_delay = [0, 0, 0]
+        self.margin_low = STATISTICS_RESET[MARGIN_LOW]
+
+    def clock(self, alarm, margin, enable):
+        """Apply the edge that ends a cycle with this registered alarm, margin code and core enable copy.
+
+        The edge counts a rising alarm up to ALARM_COUNT_MAX, and takes a
+        lower code when the enable copy is 1 now and was 1 three cycles
+        before.
+        """
+        if alarm and not self.alarm_prev and self.alarm_count < ALARM_COUNT_MAX:
+            self.alarm_count += 1
+        if enable and self.enable_delay[2] and margin < self.margin_low:
+            self.margin_low = margin
+        self.alarm_prev = alarm
+        self.enable_delay = [enable] + self.enable_delay[:2]
+
+    def read(self, address):
+        """Return what a ring read of ALARM_COUNT or MARGIN_LOW gives."""
+        if address == ALARM_COUNT:
+            return self.alarm_count
+        if address == MARGIN_LOW:
+            return self.margin_low
+        raise KeyError(f"{address:#04x} is not a droop statistics register")
+
+
+class DroopPipeline:
+    """The sensor, droop_if and droop_stats, one edge() for each core clock edge.
+
+    The pin registers take the core copies of SENSOR_CTRL and SENSOR_TRIM at
+    one edge, the sensor samples the level and its pins at the next, and
+    droop_if registers the outputs at the one after. level is the bench's
+    sensor level, sampled at the next edge. scan_mode forces the sensor's
+    enable low but leaves the core copy that droop_stats takes.
+    """
+
+    def __init__(self):
+        self.level = 0xFF
+        self.scan_mode = 0
+        self.ctrl = REGISTER_RESET[SENSOR_CTRL]
+        self.trim = REGISTER_RESET[SENSOR_TRIM]
+        self.pins = (0, 0, REGISTER_RESET[SENSOR_TRIM])
+        self.sensor = (0, 0)
+        self.registered = (0, 0)
+        self.stats = DroopStats()
+
+    def edge(self):
+        """Advance one core edge."""
+        enable, threshold = sensor_fields(self.ctrl)
+        margin, alarm = self.registered
+        self.stats.clock(alarm, margin, enable)
+        self.registered = self.sensor
+        pin_enable, pin_threshold, pin_trim = self.pins
+        self.sensor = sensor_outputs(self.level, pin_enable, pin_threshold, pin_trim)
+        self.pins = (int(enable and not self.scan_mode), threshold, self.trim)
+
+    def run(self, cycles):
+        """Advance cycles edges with the level and copies unchanged."""
+        for _ in range(cycles):
+            self.edge()
+
+    def core_reset(self):
+        """Apply a core reset: droop_if's outputs and the statistics clear, and the copies stay."""
+        self.registered = (0, 0)
+        self.stats.reset()
+
+
 # Internal words
 
 def make_engine_job(job, ports, subbands):
diff --git a/model/gen_cases.py b/model/gen_cases.py
index f947e77..a0e09e7 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -48,6 +48,8 @@ OP_CHECK_BURST = 0x1C
 OP_WAIT_AFTER_WORD = 0x1D
 OP_CHECK_FIRST = 0x1E
 OP_ALIGN = 0x1F
+OP_LEVEL_TOGGLES = 0x20
+OP_RELEASE_READ = 0x21
 
 # Beat and descriptor flags
 MEASURE = 1 << 8
@@ -62,6 +64,10 @@ READY_LOW = 3
 NO_ITEM = 0xFFFFFFFF
 HEADER_COMMENT = "// generated by model/gen_cases.py"
 
+# Core cycles that the sensor model runs after each step that changes its inputs
+SENSOR_SETTLE = 8
+STATISTICS = (model.ALARM_COUNT, model.MARGIN_LOW)
+
 
 class Report:
     """One report's data, trigger and jobs, as the bench sends them."""
@@ -101,6 +107,9 @@ class Case:
         self.epoch = 0
         self.registers = dict(model.REGISTER_RESET)
         self.halves = {0: [0] * model.CODEBOOK_WORDS, 1: [0] * model.CODEBOOK_WORDS}
+        self.droop = model.DroopPipeline()
+        self.droop.run(SENSOR_SETTLE)
+        self.pulses_running = False
 
     # Script steps
 
@@ -122,6 +131,8 @@ class Case:
         self.ring_frame(model.ring_header(model.RING_WRITE, address, node), value)
         if node == model.RING_NODE:
             model.ring_apply_write(self.registers, address, value)
+            if address in (model.SENSOR_CTRL, model.SENSOR_TRIM):
+                self.sensor_copies()
 
     def ring_read(self, address, expected, mask=0xFFFF, node=model.RING_NODE):
         header = model.ring_header(model.RING_READ, address, node)
@@ -162,6 +173,33 @@ class Case:
 
     def level(self, value):
         self.op(OP_LEVEL, value)
+        self.sensor_level(value)
+
+    def level_toggles(self, count, low_level=0x10, high_level=0xFF):
+        assert not self.pulses_running
+        self.op(OP_LEVEL_TOGGLES, count, (high_level << 8) | low_level)
+        for _ in range(count):
+            self.droop.level = low_level
+            self.droop.run(1)
+            self.droop.level = high_level
+            self.droop.run(1)
+        self.droop.run(SENSOR_SETTLE)
+
+    # The sensor model follows the script in order. A new core copy reaches the sensor a few ring
+    # cycles after its write, so a case checks statistics only where that order cannot change them.
+    def sensor_level(self, value):
+        assert not self.pulses_running
+        self.droop.level = value
+        self.droop.run(SENSOR_SETTLE)
+
+    def sensor_copies(self):
+        assert not self.pulses_running
+        self.droop.ctrl = self.registers[model.SENSOR_CTRL]
+        self.droop.trim = self.registers[model.SENSOR_TRIM]
+        self.droop.run(SENSOR_SETTLE)
+
+    def statistic(self, address):
+        return self.droop.stats.read(address)
 
     def rpt_mode(self, mode, param=0):
         self.op(OP_RPT_MODE, mode, param)
@@ -192,6 +230,8 @@ class Case:
 
     def scan(self, mode, enable):
         self.op(OP_SCAN, (1 if mode else 0) | (2 if enable else 0))
+        self.droop.scan_mode = 1 if mode else 0
+        self.droop.run(SENSOR_SETTLE)
 
     def figure(self, units, minimum_per_unit=0):
         self.op(OP_FIGURE, units, minimum_per_unit)
@@ -205,13 +245,45 @@ class Case:
         c = (high_level << 40) | (low_level << 32) | (gap[1] << 16) | gap[0]
         self.op(OP_ALARM_PULSES, count, b, c)
 
+        # Run the shortest pulses and gaps, which count the same as any others
+        assert not self.pulses_running
+        for _ in range(count):
+            self.droop.run(gap[0] + 1)
+            self.droop.level = low_level
+            self.droop.run(low[0])
+            self.droop.level = high_level
+        self.droop.run(SENSOR_SETTLE)
+        self.pulses_running = True
+
     def wait_alarms(self):
         self.op(OP_WAIT_ALARMS)
+        self.pulses_running = False
+
+    def release_reads(self, reads, values):
+        """Hold reads for the next reset: (address, ring cycle after the pin rises that takes the data word)."""
+        edges = [edge for _, edge in reads]
+        assert all(second - first >= 2 for first, second in zip(edges, edges[1:])) and len(reads) <= 4
+        for (address, edge), value in zip(reads, values):
+            self.op(OP_RELEASE_READ, model.ring_header(model.RING_READ, address), edge, (0xFFFF << 16) | value)
 
     def desc_stall(self, index, minimum, maximum=0, count=1):
         self.op(OP_DESC_STALL, index, minimum, (count << 32) | maximum)
 
-    def core_reset(self, cycles, hold_beats=(), hold_desc=None):
+    def core_reset(self, cycles, hold_beats=(), hold_desc=None, reads=()):
+        assert not self.pulses_running
+
+        # Expect the values from before the reset in the first two ring cycles, and the cleared ones from the tenth
+        before = {address: self.statistic(address) for address in STATISTICS}
+        self.droop.core_reset()
+        cleared = {address: self.statistic(address) for address in STATISTICS}
+        self.droop.run(SENSOR_SETTLE)
+        values = []
+        for address, edge in reads:
+            assert edge <= 2 or edge >= 10, "no certain value between the second and tenth ring cycle"
+            if edge >= 10:
+                assert self.statistic(address) == cleared[address], "the value moves after the reset"
+            values.append(before[address] if edge <= 2 else cleared[address])
+        self.release_reads(reads, values)
         beat_index = len(self.beats)
         desc_index = NO_ITEM
         self.beats.extend(hold_beats)
@@ -222,7 +294,11 @@ class Case:
         self.epoch += 1
         return beat_index, desc_index
 
-    def ring_reset(self, cycles, frame_after=None, lone_header=None):
+    def ring_reset(self, cycles, frame_after=None, lone_header=None, reads=()):
+        """Reset the ring; reads start with the header in the first ring cycle that the node takes, the third."""
+        assert not (reads and frame_after is not None)
+        assert not reads or reads[0][1] == 4
+        self.release_reads(reads, [self.statistic(address) for address, _ in reads])
         flags = 0
         c = 0
         if frame_after is not None:
@@ -233,11 +309,13 @@ class Case:
             c |= lone_header << 32
         self.op(OP_RING_RESET, cycles, flags, c)
         self.registers = dict(model.REGISTER_RESET)
+        self.sensor_copies()
 
     def write_then_reset(self, address, value, delay, cycles=3):
         header = model.ring_header(model.RING_WRITE, address)
         self.op(OP_WRITE_RESET, header, (delay << 16) | value, cycles)
         self.registers = dict(model.REGISTER_RESET)
+        self.sensor_copies()
 
     def end(self):
         self.op(OP_END)
@@ -431,6 +509,20 @@ def poll_status(case, address, tries=200, **fields):
     case.ring_poll(address, value, mask, tries)
 
 
+def check_statistics(case, settle=64):
+    """Poll ALARM_COUNT and MARGIN_LOW for the model's values, then read both once more.
+
+    The statistics only move one way between resets, so a second read after
+    the status has been sent again shows a count or code that went past
+    the expected value.
+    """
+    for address in STATISTICS:
+        case.ring_poll(address, case.statistic(address))
+    case.wait_cycles(settle)
+    for address in STATISTICS:
+        case.ring_read(address, case.statistic(address))
+
+
 # Cases
 
 def case_workload(seed):
@@ -814,6 +906,12 @@ def case_reset_core(seed):
     case.poll_complete([0])
     case.send_descs([first.trigger()] + first.job_words(), wait=True)
     case.expect_report(first)
+
+    # Count alarm pulses on the running engines
+    check_statistics(case)
+    case.alarm_pulses(5, low=(1, 30), gap=(5, 60), low_level=0x28, high_level=0xC0)
+    case.wait_alarms()
+    check_statistics(case)
     lost = case.new_report(1, 32, 16, {1: 2}, due=31, cpus=1)
     case.send_snapshot(lost, wait=False)
     case.wait_cycles(300)
@@ -822,7 +920,8 @@ def case_reset_core(seed):
     case.plan_jobs(again)
     again_beats = model.snapshot_beats(2, again.snapshot, again.exponents, 8, 4, "port")
     outside = [(model.make_tag(2, 8, 0, 0), 1), (model.make_tag(2, 0, 4, 0), 2)]
-    case.core_reset(12, hold_beats=again_beats[:1] + outside + again_beats[1:], hold_desc=again.trigger())
+    case.core_reset(12, hold_beats=again_beats[:1] + outside + again_beats[1:], hold_desc=again.trigger(),
+                    reads=[(model.ALARM_COUNT, 1), (model.ALARM_COUNT, 10)])
     case.check_ready(ce=False, desc=False)
     case.wait_ready()
     case.wait_beats()
@@ -833,6 +932,9 @@ def case_reset_core(seed):
     poll_status(case, model.STATUS3, sent=0, omitted=0)
     case.ring_read(model.UNITS_DONE_LO, 0)
     case.ring_read(model.ENGINE_SPAN_LO, 0)
+    assert case.statistic(model.ALARM_COUNT) == 0x0000 and case.statistic(model.MARGIN_LOW) == 0x00B0
+    for address in STATISTICS:
+        case.ring_read(address, case.statistic(address))
 
     # Check every core copy by its effect
     case.note("copies")
@@ -851,6 +953,13 @@ def case_reset_core(seed):
     poll_status(case, model.STATUS0, alarm=0)
     poll_status(case, model.STATUS3, sent=1, omitted=0)
     case.ring_poll(model.UNITS_DONE_LO, again.units)
+    check_statistics(case)
+
+    # Raise an alarm whose code stays above the lowest, and hold it through the next reset
+    case.level(0x28)
+    poll_status(case, model.STATUS0, alarm=1)
+    assert case.statistic(model.MARGIN_LOW) == 0x10
+    check_statistics(case)
 
     # Reset the core while a report word waits on a low rpt_ready
     case.note("held word")
@@ -860,11 +969,27 @@ def case_reset_core(seed):
     case.send_descs([model.make_trigger(3, 40, 15, {1: 1}), model.make_trigger(4, 41, 15, {1: 1})], wait=True)
     case.expect_omitted(4, 41, model.REASON_NO_CPU)
     case.wait_cycles(50)
-    case.core_reset(6)
+    case.core_reset(6, reads=[(model.MARGIN_LOW, 1)])
     case.rpt_mode(READY_ALWAYS)
     case.wait_ready()
     poll_status(case, model.STATUS0, occupancy=0)
     poll_status(case, model.STATUS3, sent=0, omitted=0)
+
+    # Check that the held alarm counted once more after the reset
+    assert case.statistic(model.ALARM_COUNT) == 1 and case.statistic(model.MARGIN_LOW) == 0x18
+    check_statistics(case)
+    case.level(0xFF)
+    poll_status(case, model.STATUS0, alarm=0)
+    check_statistics(case)
+
+    # Reset the core with the sensor off, so that both statistics keep their reset values
+    case.note("sensor off")
+    case.ring_write(model.SENSOR_CTRL, 0x00)
+    case.wait_cycles(40)
+    case.core_reset(4, reads=[(model.MARGIN_LOW, 1), (model.ALARM_COUNT, 10), (model.MARGIN_LOW, 12)])
+    case.wait_ready()
+    assert case.statistic(model.ALARM_COUNT) == 0x0000 and case.statistic(model.MARGIN_LOW) == 0x00FF
+    check_statistics(case)
     case.end()
     return case
 
@@ -879,6 +1004,7 @@ def case_reset_ring(seed):
     case.plan_jobs(first)
     case.configure(shapes={5: (4, 2)}, cpu_total=20, sensor_trim=0x90, sensor_ctrl=0x11)
     poll_status(case, model.STATUS1, margin=0xFF)
+    check_statistics(case)
     case.wait_ready()
 
     # Reset the ring while a report runs on every engine
@@ -887,17 +1013,27 @@ def case_reset_ring(seed):
     case.poll_complete([0])
     case.send_descs([first.trigger()] + first.job_words(), wait=True)
     case.expect_report(first)
+
+    # Count alarm pulses under a higher threshold, once the core has its copy
+    case.ring_write(model.SENSOR_CTRL, 0x31)
+    case.wait_cycles(40)
+    case.alarm_pulses(6, low=(1, 40), gap=(5, 60), low_level=0x08, high_level=0xFF)
+    case.wait_alarms()
+    assert case.statistic(model.ALARM_COUNT) == 6 and case.statistic(model.MARGIN_LOW) == 0x18
+    check_statistics(case)
     case.wait_cycles(400)
     write_after = (model.ring_header(model.RING_WRITE, model.SENSOR_TRIM), 0x0055)
     case.ring_reset(5, frame_after=write_after)
     case.ring_read(model.SENSOR_TRIM, 0x0000, mask=0x0000)
     case.ring_write(model.SENSOR_TRIM, 0x80)
     case.check_registers()
+    check_statistics(case)
     case.wait_reports()
 
     # Check that the core copies followed the reset values
     case.note("copies")
     poll_status(case, model.STATUS1, margin=0)
+    check_statistics(case)
     case.send_beats([(model.make_tag(5, 0, 0, 0), 1), (model.make_tag(5, 20, 10, 0), 2)], wait=True)
     poll_status(case, model.STATUS1, dropped=0)
     case.send_descs([model.make_trigger(6, 50, 9, {1: 1})], wait=True)
@@ -915,16 +1051,29 @@ def case_reset_ring(seed):
     case.level(0x50)
     poll_status(case, model.STATUS1, margin=0x50)
     case.level(0xFF)
+    assert case.statistic(model.MARGIN_LOW) == 0x18
+    check_statistics(case)
 
-    # Finish with a report on the reset values
+    # Finish with a report on the reset values, and reset the ring while it runs
     second = case.new_report(0, 32, 16, {1: 2, 2: 1}, due=4, cpus=8, amplitude=2)
     case.plan_jobs(second)
     case.send_snapshot(second, wait=True)
     case.poll_complete([0])
     case.send_descs([second.trigger()] + second.job_words(), wait=True)
     case.expect_report(second)
+    case.wait_cycles(400)
+    case.note("kept counts")
+    case.ring_reset(4, reads=[(model.ALARM_COUNT, 4), (model.MARGIN_LOW, 6)])
     case.wait_reports()
     poll_status(case, model.STATUS3, sent=3, omitted=1)
+
+    # Check that counting goes on after the ring resets
+    case.ring_write(model.SENSOR_CTRL, 0x31)
+    case.wait_cycles(40)
+    case.alarm_pulses(3, low=(1, 20), gap=(5, 30), low_level=0x08, high_level=0xFF)
+    case.wait_alarms()
+    assert case.statistic(model.ALARM_COUNT) == 9 and case.statistic(model.MARGIN_LOW) == 0x08
+    check_statistics(case)
     case.end()
     return case
 
@@ -1001,6 +1150,7 @@ def case_alarm(seed):
     case.configure(noise_ref=case.noise_ref_for([first]), sensor_trim=0x80, sensor_ctrl=0x81)
     case.wait_ready()
     poll_status(case, model.STATUS1, margin=0xFF)
+    check_statistics(case)
 
     # Raise and drop the alarm while the engines are idle, then dispatch
     case.note("idle alarm")
@@ -1009,8 +1159,11 @@ def case_alarm(seed):
     case.level(0x20)
     poll_status(case, model.STATUS0, alarm=1)
     poll_status(case, model.STATUS1, margin=0x20)
+    check_statistics(case)
     case.level(0xFF)
     poll_status(case, model.STATUS0, alarm=0)
+    assert case.statistic(model.MARGIN_LOW) == 0x20
+    check_statistics(case)
     case.send_descs([first.trigger()] + first.job_words(), wait=True)
     case.expect_report(first)
     case.wait_reports()
@@ -1026,6 +1179,8 @@ def case_alarm(seed):
     case.level(0xFF)
     case.expect_report(second)
     case.wait_reports()
+    assert case.statistic(model.ALARM_COUNT) == 2
+    check_statistics(case)
 
     # Pulse the alarm at random phases across candidates and job switches
     case.note("pulses")
@@ -1043,9 +1198,11 @@ def case_alarm(seed):
     # Load half 1 under alarm pulses while half 0 runs
     case.note("load alarm")
     case.wait_alarms()
+    check_statistics(case)
     case.alarm_pulses(30, low=(1, 30), gap=(2, 40))
     case.load_codebook(1, gap=10)
     case.wait_alarms()
+    check_statistics(case)
     case.wait_reports()
     last = [report(6, 4, halves=(1,)), report(7, 3, halves=(1,))]
     for rep in last:
@@ -1060,6 +1217,21 @@ def case_alarm(seed):
     case.wait_alarms()
     poll_status(case, model.STATUS0, alarm=0)
     poll_status(case, model.STATUS3, sent=8, omitted=0)
+    assert case.statistic(model.ALARM_COUNT) == 84
+    check_statistics(case)
+
+    # Toggle the level on every edge up to the count's last step, then past it
+    case.note("saturation")
+    case.watchdog(300)
+    case.level_toggles(model.ALARM_COUNT_MAX - 1 - case.statistic(model.ALARM_COUNT))
+    assert case.statistic(model.ALARM_COUNT) == model.ALARM_COUNT_MAX - 1
+    check_statistics(case)
+    case.level_toggles(1)
+    check_statistics(case)
+    case.level_toggles(3)
+    assert case.statistic(model.ALARM_COUNT) == model.ALARM_COUNT_MAX
+    check_statistics(case)
+    poll_status(case, model.STATUS0, alarm=0)
     case.end()
     return case
 
@@ -1288,6 +1460,11 @@ def case_ring(seed):
 
     # Read and write every register
     case.check_registers()
+    case.ring_write(model.ALARM_COUNT, 0xFFFF)
+    case.ring_write(model.MARGIN_LOW, 0x0000)
+    assert case.statistic(model.ALARM_COUNT) == 0x0000 and case.statistic(model.MARGIN_LOW) == 0x00FF
+    for address in STATISTICS:
+        case.ring_read(address, case.statistic(address))
     for address in model.REGISTER_RESET:
         case.ring_write(address, case.rng.randrange(1 << 16))
     case.check_registers()
diff --git a/model/test_csi_model.py b/model/test_csi_model.py
index 247effd..9d1f1b3 100644
--- a/model/test_csi_model.py
+++ b/model/test_csi_model.py
@@ -398,3 +398,178 @@ def test_snapshot_beats_order():
     tags = [m.decode_tag(tag) for tag, _ in beats]
     assert [(t["port"], t["subband"], t["exponent"]) for t in tags] == [(0, 0, 1), (1, 0, 1), (0, 1, 2), (1, 1, 2)]
     assert all(t["report"] == 4 for t in tags)
+
+
+# Droop statistics
+
+def enabled_pipeline(level, ctrl=0x81, trim=0x80):
+    droop = m.DroopPipeline()
+    droop.ctrl = ctrl
+    droop.trim = trim
+    droop.level = level
+    droop.run(10)
+    return droop
+
+
+def test_statistics_addresses_and_reset_values():
+    assert (m.ALARM_COUNT, m.MARGIN_LOW) == (0x18, 0x19)
+    assert m.STATISTICS_RESET == {0x18: 0x0000, 0x19: 0x00FF}
+    stats = m.DroopStats()
+    assert stats.read(m.ALARM_COUNT) == 0x0000
+    assert stats.read(m.MARGIN_LOW) == 0x00FF
+    with pytest.raises(KeyError):
+        stats.read(m.STATUS1)
+
+
+def test_statistics_are_read_only():
+    registers = {}
+    m.ring_apply_write(registers, m.ALARM_COUNT, 0x1234)
+    m.ring_apply_write(registers, m.MARGIN_LOW, 0x0000)
+    assert registers == {}
+    for address in (m.ALARM_COUNT, m.MARGIN_LOW):
+        with pytest.raises(KeyError):
+            m.ring_register_value(registers, address)
+    assert m.ring_register_value(registers, 0x1A) == 0
+    assert m.ring_read(m.MARGIN_LOW) == [0x8119, 0]
+
+
+@pytest.mark.parametrize("level, enable, threshold, trim, expected", [
+    (0xFF, 1, 0x8, 0x80, (0xFF, 0)),
+    (0x20, 1, 0x8, 0x80, (0x20, 1)),
+    (0x10, 1, 0x1, 0x80, (0x10, 0)),
+    (0x0F, 1, 0x1, 0x80, (0x0F, 1)),
+    (0xC0, 1, 0x2, 0x70, (0xB0, 0)),
+    (0x40, 1, 0x1, 0x00, (0x00, 1)),
+    (0xC0, 1, 0xF, 0xFF, (0xFF, 0)),
+    (0x00, 0, 0xF, 0x80, (0x00, 0)),
+])
+def test_sensor_outputs(level, enable, threshold, trim, expected):
+    assert m.sensor_outputs(level, enable, threshold, trim) == expected
+
+
+def test_sensor_fields():
+    assert m.sensor_fields(0x21) == (1, 2)
+    assert m.sensor_fields(0xF0) == (0, 15)
+
+
+def test_alarm_count_counts_rising_edges_once():
+    stats = m.DroopStats()
+    for alarm in [0, 1, 1, 1, 0, 1, 0, 0] + [1] * 500 + [0]:
+        stats.clock(alarm, 0xFF, 0)
+    assert stats.alarm_count == 3
+
+
+def test_alarm_count_grows_at_the_edge_ending_the_first_alarm_cycle():
+    stats = m.DroopStats()
+    stats.clock(0, 0xFF, 0)
+    assert stats.alarm_count == 0
+    stats.clock(1, 0xFF, 0)
+    assert stats.alarm_count == 1
+    stats.clock(1, 0xFF, 0)
+    assert stats.alarm_count == 1
+
+
+def test_alarm_count_saturates():
+    stats = m.DroopStats()
+    stats.alarm_count = m.ALARM_COUNT_MAX - 1
+    counts = []
+    for alarm in (1, 0, 1, 0, 1, 0):
+        stats.clock(alarm, 0xFF, 0)
+        counts.append(stats.alarm_count)
+    assert counts == [0xFFFF] * 6
+
+
+def test_margin_low_falls_and_holds():
+    stats = m.DroopStats()
+    lows = []
+    for margin, enable in ((0x90, 1), (0x90, 1), (0x90, 1), (0x90, 1), (0xA0, 1), (0x40, 1),
+                           (0x10, 0), (0x00, 0), (0xFF, 1)):
+        stats.clock(0, margin, enable)
+        lows.append(stats.margin_low)
+    assert lows == [0xFF, 0xFF, 0xFF, 0x90, 0x90, 0x40, 0x40, 0x40, 0x40]
+
+
+def test_margin_low_needs_the_enable_three_cycles_before():
+    stats = m.DroopStats()
+    for _ in range(4):
+        stats.clock(0, 0x00, 0)
+    lows = []
+    for margin in (0x00, 0x00, 0x00, 0x30, 0x20):
+        stats.clock(0, margin, 1)
+        lows.append(stats.margin_low)
+    assert lows == [0xFF, 0xFF, 0xFF, 0x30, 0x20]
+
+
+def test_margin_low_leaves_out_the_code_made_in_a_one_cycle_disable():
+    stats = m.DroopStats()
+    for _ in range(4):
+        stats.clock(0, 0xFF, 1)
+    lows = []
+    for enable, margin in ((0, 0xFF), (1, 0xFF), (1, 0xFF), (1, 0x00), (1, 0x50)):
+        stats.clock(0, margin, enable)
+        lows.append(stats.margin_low)
+    assert lows == [0xFF, 0xFF, 0xFF, 0xFF, 0x50]
+
+
+def test_pipeline_leaves_out_the_disabled_codes_after_the_enable():
+    droop = m.DroopPipeline()
+    droop.level = 0x90
+    droop.run(10)
+    assert droop.stats.margin_low == 0xFF
+
+    # Write the enable and follow the registered code cycle by cycle
+    droop.ctrl = 0x01
+    codes = []
+    lows = []
+    for _ in range(5):
+        codes.append(droop.registered[0])
+        droop.edge()
+        lows.append(droop.stats.margin_low)
+    assert codes == [0x00, 0x00, 0x00, 0x90, 0x90]
+    assert lows == [0xFF, 0xFF, 0xFF, 0x90, 0x90]
+
+
+def test_pipeline_counts_each_toggle():
+    droop = enabled_pipeline(0xFF)
+    for _ in range(100):
+        droop.level = 0x10
+        droop.edge()
+        droop.level = 0xFF
+        droop.edge()
+    droop.run(10)
+    assert droop.stats.alarm_count == 100
+    assert droop.stats.margin_low == 0x10
+
+
+def test_pipeline_holds_while_disabled():
+    droop = enabled_pipeline(0x40)
+    assert (droop.stats.alarm_count, droop.stats.margin_low) == (1, 0x40)
+
+    # Disable as a ring reset does, then enable again at a higher level
+    droop.ctrl = 0x00
+    droop.run(50)
+    droop.ctrl = 0x01
+    droop.level = 0xFF
+    droop.run(50)
+    assert (droop.stats.alarm_count, droop.stats.margin_low) == (1, 0x40)
+
+
+def test_core_reset_clears_and_counts_a_held_alarm_again():
+    droop = enabled_pipeline(0x20)
+    assert (droop.stats.alarm_count, droop.stats.margin_low) == (1, 0x20)
+    droop.core_reset()
+    assert (droop.stats.alarm_count, droop.stats.margin_low) == (0, 0xFF)
+    droop.run(10)
+    assert (droop.stats.alarm_count, droop.stats.margin_low) == (1, 0x20)
+
+
+def test_core_reset_without_alarm_leaves_the_reset_values():
+    droop = enabled_pipeline(0xFF)
+    droop.level = 0x30
+    droop.run(10)
+    droop.level = 0xFF
+    droop.run(10)
+    assert (droop.stats.alarm_count, droop.stats.margin_low) == (1, 0x30)
+    droop.core_reset()
+    droop.run(10)
+    assert (droop.stats.alarm_count, droop.stats.margin_low) == (0, 0xFF)
