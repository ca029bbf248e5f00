Release 1.1 RTL: the droop statistics registers ALARM_COUNT and MARGIN_LOW, and the wider status crossing

diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -22,6 +22,7 @@
   "rtl/rpt_format.sv",
   "rtl/cfg_ring.sv",
   "rtl/droop_if.sv",
+  "rtl/droop_stats.sv",
   "rtl/csi_engine.sv"
  ],
  "inc": [],
diff --git a/rtl/cfg_ring.sv b/rtl/cfg_ring.sv
--- a/rtl/cfg_ring.sv
+++ b/rtl/cfg_ring.sv
@@ -22,7 +22,7 @@ module cfg_ring #(
   output logic         cfg_sensor_en,
   output logic [3:0]   cfg_sensor_threshold,
   output logic [7:0]   cfg_sensor_trim,
-  input  logic [127:0] status
+  input  logic [151:0] status
 );
 
   localparam logic [1:0] OP_WRITE = 2'b01;
@@ -33,6 +33,8 @@ module cfg_ring #(
   localparam logic [7:0] ADDR_CPU_TOTAL = 8'h0A;
   localparam logic [7:0] ADDR_SENSOR_CTRL = 8'h0B;
   localparam logic [7:0] ADDR_SENSOR_TRIM = 8'h0C;
+  localparam logic [7:0] ADDR_ALARM_COUNT = 8'h18;
+  localparam logic [7:0] ADDR_MARGIN_LOW = 8'h19;
 
   localparam logic [39:0] PORTS_RESET = '1;
   localparam logic [31:0] SUBBANDS_RESET = '1;
@@ -87,8 +89,8 @@ module cfg_ring #(
   logic                config_ack;
   logic [CONFIG_W-1:0] config_copy;
 
-  logic [127:0] status_hold;
-  logic [127:0] status_copy;
+  logic [151:0] status_hold;
+  logic [151:0] status_copy;
   logic         status_request;
   logic         status_ack_core;
   logic         status_start;
@@ -208,6 +210,10 @@ module cfg_ring #(
       read_value = {7'd0, ports_m1[header[2:0]*5 +: 5], subbands_m1[header[2:0]*4 +: 4]};
     end else if (header[7:3] == 5'b00010) begin
       read_value = status_copy[header[2:0]*16 +: 16];
+    end else if (header[7:0] == ADDR_ALARM_COUNT) begin
+      read_value = status_copy[143:128];
+    end else if (header[7:0] == ADDR_MARGIN_LOW) begin
+      read_value = {8'd0, status_copy[151:144]};
     end else if (header[7:0] == ADDR_NOISE_REF) begin
       read_value = {6'd0, noise_ref};
     end else if (header[7:0] == ADDR_SYMBOL_LEN) begin
diff --git a/rtl/csi_engine.sv b/rtl/csi_engine.sv
--- a/rtl/csi_engine.sv
+++ b/rtl/csi_engine.sv
@@ -106,7 +106,9 @@ module csi_engine #(
   logic [7:0]  reports_omitted;
   logic [31:0] engine_span;
   logic [31:0] units_done;
-  logic [127:0] status;
+  logic [15:0] alarm_count;
+  logic [7:0]  margin_low;
+  logic [151:0] status;
 
   // Reset synchronizers
   reset_sync u_core_reset (
@@ -155,6 +157,8 @@ module csi_engine #(
   assign status[63:48]   = {reports_omitted, reports_sent};
   assign status[95:64]   = engine_span;
   assign status[127:96]  = units_done;
+  assign status[143:128] = alarm_count;
+  assign status[151:144] = margin_low;
 
   // Snapshot ingest
   snap_ingest u_snap_ingest (
@@ -344,6 +348,17 @@ module csi_engine #(
     .margin               (margin)
   );
 
+  // Droop statistics
+  droop_stats u_droop_stats (
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .cfg_sensor_en (cfg_sensor_en),
+    .alarm         (alarm),
+    .margin        (margin),
+    .alarm_count   (alarm_count),
+    .margin_low    (margin_low)
+  );
+
   // Refuse transfers from the first instant of a core reset
   // The ready and valid registers only clear at the next clock edge, so the
   // asynchronously asserted synchronizer output masks them until then.
diff --git a/b/rtl/droop_stats.sv b/rtl/droop_stats.sv
new file mode 100644
--- /dev/null
+++ b/rtl/droop_stats.sv
@@ -0,0 +1,53 @@
+// Droop statistics
+module droop_stats (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        cfg_sensor_en,
+  input  logic        alarm,
+  input  logic [7:0]  margin,
+  output logic [15:0] alarm_count,
+  output logic [7:0]  margin_low
+);
+
+  logic       alarm_prev;
+  logic [2:0] enable_delay;
+  logic       margin_valid;
+
+  // Count rising edges of the registered alarm, saturating
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      alarm_prev <= 1'b0;
+    end else begin
+      alarm_prev <= alarm;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      alarm_count <= '0;
+    end else if (alarm && !alarm_prev && alarm_count != 16'hFFFF) begin
+      alarm_count <= alarm_count + 16'd1;
+    end
+  end
+
+  // Delay the enable by the sensor pipeline: input register, sensor sample and output register
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      enable_delay <= '0;
+    end else begin
+      enable_delay <= {enable_delay[1:0], cfg_sensor_en};
+    end
+  end
+
+  assign margin_valid = cfg_sensor_en && enable_delay[2];
+
+  // Keep the lowest code of the enabled sensor
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      margin_low <= 8'hFF;
+    end else if (margin_valid && margin < margin_low) begin
+      margin_low <= margin;
+    end
+  end
+
+endmodule
