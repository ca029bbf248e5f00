ECO 1 bench: level toggles, reads as a reset ends, and 0x1A in place of 0x18 among the unmapped addresses
diff --git a/tb/csi_engine_tb.sv b/tb/csi_engine_tb.sv
index 832ec3f..b1126fc 100644
--- a/tb/csi_engine_tb.sv
+++ b/tb/csi_engine_tb.sv
@@ -43,6 +43,8 @@ module csi_engine_tb;
   localparam logic [7:0] OP_WAIT_AFTER_WORD = 8'h1D;
   localparam logic [7:0] OP_CHECK_FIRST = 8'h1E;
   localparam logic [7:0] OP_ALIGN = 8'h1F;
+  localparam logic [7:0] OP_LEVEL_TOGGLES = 8'h20;
+  localparam logic [7:0] OP_RELEASE_READ = 8'h21;
 
   // Ring register map
   localparam logic [5:0] RING_NODE = 6'h01;
@@ -468,7 +470,17 @@ module csi_engine_tb;
   logic [31:0] ring_rx [$];
   longint      ring_rx_cycle [$];
   logic [15:0] shadow [0:12];
-  logic [7:0]  unmapped_addresses [6] = '{8'h0D, 8'h0F, 8'h18, 8'h1F, 8'h80, 8'hFF};
+  logic [7:0]  unmapped_addresses [6] = '{8'h0D, 8'h0F, 8'h1A, 8'h1F, 8'h80, 8'hFF};
+
+  // Reads held for the next reset, each with the ring edge after the pin rises that takes its data word
+  logic [15:0] release_headers [$];
+  int          release_edges [$];
+  logic [31:0] release_checks [$];
+  bit          release_busy = 1'b0;
+  bit          release_first_sent = 1'b0;
+  longint      release_base = 0;
+  longint      release_first_due = 0;
+  string       release_kind = "";
 
   function automatic logic [15:0] register_reset(int address);
     case (address)
@@ -527,6 +539,7 @@ module csi_engine_tb;
   endtask
 
   task automatic ring_drain_unexpected();
+    wait (!release_busy);
     while (ring_rx.size() > 0) begin
       fail($sformatf("unexpected ring word %04h", ring_rx[0][15:0]));
       void'(ring_rx.pop_front());
@@ -538,9 +551,6 @@ module csi_engine_tb;
                             input bit may_lose, output logic [15:0] returned, output bit lost);
     longint header_due;
     longint data_due;
-    int wait_cycles;
-    bit is_read;
-    logic [15:0] word;
     ring_drain_unexpected();
 
     // Send the header, an optional idle gap and the data word
@@ -554,8 +564,16 @@ module csi_engine_tb;
     ring_send(data, data_due);
     @(negedge clk_ring);
     ring_idle_word();
+    ring_receive(header, data, header_due, data_due, may_lose, returned, lost);
+  endtask
 
-    // Collect both words from ring_out
+  // Collect both words of a frame from ring_out and check them
+  task automatic ring_receive(input logic [15:0] header, input logic [15:0] data,
+                              input longint header_due, input longint data_due,
+                              input bit may_lose, output logic [15:0] returned, output bit lost);
+    int wait_cycles;
+    bit is_read;
+    logic [15:0] word;
     wait_cycles = 0;
     while (ring_rx.size() < 2 && wait_cycles < 8) begin
       @(posedge clk_ring);
@@ -605,6 +623,12 @@ module csi_engine_tb;
     ring_frame({RING_READ, RING_NODE, address}, 16'(next_ring()), 1'b0, value, lost);
   endtask
 
+  task automatic check_read(input logic [15:0] header, input logic [15:0] value, input logic [31:0] check);
+    if ((value & check[31:16]) !== (check[15:0] & check[31:16]))
+      fail($sformatf("register %02h reads %04h, expected %04h under mask %04h",
+                     header[7:0], value, check[15:0], check[31:16]));
+  endtask
+
   task automatic check_registers();
     logic [15:0] value;
     for (int address = 0; address <= 12; address++) begin
@@ -645,6 +669,59 @@ module csi_engine_tb;
     end
   end
 
+  // Send a word so that the ring edge with this count takes it
+  task automatic ring_send_at(input logic [15:0] word, input longint target, output longint due_cycle);
+    @(negedge clk_ring);
+    while (ring_cycle + 1 < target) begin
+      ring_idle_word();
+      @(negedge clk_ring);
+    end
+    if (ring_cycle + 1 != target)
+      fail($sformatf("ring word %04h meant for ring cycle %0d goes out in %0d", word, target, ring_cycle + 1));
+    ring_in_valid = 1'b1;
+    ring_in = word;
+    due_cycle = ring_cycle + 2;
+  endtask
+
+  // Make the reads held for a reset once its pin has risen, then check what came back
+  initial begin : release_reader
+    longint header_dues [4];
+    longint data_dues [4];
+    logic [15:0] value;
+    bit lost;
+    int reads;
+    forever begin
+      wait (release_busy);
+      reads = release_headers.size();
+      if (reads > 4) begin
+        fail($sformatf("%0d reads held for one reset", reads));
+        reads = 4;
+      end
+      for (int i = 0; i < reads; i++) begin
+        if (i == 0 && release_first_sent)
+          header_dues[i] = release_first_due;
+        else
+          ring_send_at(release_headers[i], release_base + release_edges[i] - 1, header_dues[i]);
+        ring_send_at(16'(next_ring()), release_base + release_edges[i], data_dues[i]);
+      end
+      @(negedge clk_ring);
+      ring_idle_word();
+      for (int i = 0; i < reads; i++) begin
+        ring_receive(release_headers[i], 16'h0000, header_dues[i], data_dues[i], 1'b0, value, lost);
+        if (!lost) begin
+          $display("cycle %0d: register %02h reads %04h with its data word in ring cycle %0d after the %s reset",
+                   cycle, release_headers[i][7:0], value, release_edges[i], release_kind);
+          check_read(release_headers[i], value, release_checks[i]);
+        end
+      end
+      release_headers.delete();
+      release_edges.delete();
+      release_checks.delete();
+      release_first_sent = 1'b0;
+      release_busy = 1'b0;
+    end
+  end
+
   // Resets
 
   task automatic cancel_expectations();
@@ -682,16 +759,32 @@ module csi_engine_tb;
       desc_gap_queue.push_back(0);
     end
     repeat (cycles) @(posedge clk);
+
+    // Let the last ring edge before the release take the header of a read whose data word follows it
+    if (release_headers.size() > 0 && release_edges[0] == 1) begin
+      ring_drain_unexpected();
+      ring_send(release_headers[0], release_first_due);
+      @(posedge clk_ring);
+      @(posedge clk);
+      release_first_sent = 1'b1;
+    end
     #0.31;
     rst_n = 1'b1;
+    if (release_headers.size() > 0) begin
+      release_base = ring_cycle;
+      release_kind = "core";
+      release_busy = 1'b1;
+    end
     $display("cycle %0d: core reset released", cycle);
   endtask
 
   task automatic ring_reset(input int cycles, input int flags, input logic [63:0] words);
     longint due_cycle;
+    longint data_due;
     logic [15:0] returned;
     logic [15:0] value;
     bit lost;
+    wait (!release_busy);
 
     // Leave a lone header in the node before the reset
     if (flags[1]) begin
@@ -710,9 +803,14 @@ module csi_engine_tb;
     ring_rx_cycle.delete();
     $display("cycle %0d: ring reset released", cycle);
 
-    // Send a frame in the first ring cycle after the release
+    // Send a frame in the first ring cycle after the release. Send it without an idle gap, because a data
+    // word delayed past the discarded cycles would be taken alone as a header and break the node's pairing.
     if (flags[0]) begin
-      ring_frame(words[15:0], words[31:16], 1'b1, returned, lost);
+      ring_send(words[15:0], due_cycle);
+      ring_send(words[31:16], data_due);
+      @(negedge clk_ring);
+      ring_idle_word();
+      ring_receive(words[15:0], words[31:16], due_cycle, data_due, 1'b1, returned, lost);
       if (lost) begin
         $display("cycle %0d: frame %04h %04h right after the ring reset was not taken", cycle,
                  words[15:0], words[31:16]);
@@ -722,6 +820,11 @@ module csi_engine_tb;
         $display("cycle %0d: frame %04h %04h right after the ring reset was taken", cycle,
                  words[15:0], words[31:16]);
       end
+    end else if (release_headers.size() > 0) begin
+      release_base = ring_cycle;
+      release_kind = "ring";
+      release_busy = 1'b1;
+      wait (!release_busy);
     end else begin
       repeat (3) @(posedge clk_ring);
     end
@@ -1068,6 +1171,20 @@ module csi_engine_tb;
       OP_WAIT_AFTER_WORD: wait_after_word(int'(a));
       OP_CHECK_FIRST: check_first(int'(a), int'(b));
       OP_ALIGN: align_cycles(int'(a));
+      OP_LEVEL_TOGGLES: begin
+        for (int i = 0; i < int'(a); i++) begin
+          @(negedge clk);
+          droop_sensor_env::level = b[7:0];
+          @(negedge clk);
+          droop_sensor_env::level = b[15:8];
+        end
+        $display("cycle %0d: level toggled %0d times", cycle, a);
+      end
+      OP_RELEASE_READ: begin
+        release_headers.push_back(a[15:0]);
+        release_edges.push_back(int'(b));
+        release_checks.push_back(c[31:0]);
+      end
       default: fail($sformatf("unknown script operation %02h", op));
     endcase
   endtask
@@ -1137,6 +1254,8 @@ module csi_engine_tb;
 
     // Check that every expected report came out
     ring_drain_unexpected();
+    if (release_headers.size() > 0)
+      fail($sformatf("%0d reads held for a reset that never came", release_headers.size()));
     for (int i = 0; i < expect_count; i++) begin
       if (expect_state[i] == 0)
         fail($sformatf("never sent: %s", report_text(expects[i][127:96], expects[i][95:64])));
