diff -ru a/rtl/ags_axi_regs.sv b/rtl/ags_axi_regs.sv
--- a/rtl/ags_axi_regs.sv
+++ b/rtl/ags_axi_regs.sv
@@ -36,13 +36,16 @@
   input  logic [15:0] core_lost_count,
   input  logic [5:0]  core_events,
 
+  output logic        write_pending,
+  output logic        lost_count_clear_held,
+
   output logic [7:0]  own_id,
   output logic [31:0] scale,
   output logic [15:0] block_count,
   output logic        start_strobe
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h41475302;
+  localparam logic [31:0] BLOCK_ID = 32'h41475303;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -189,6 +192,11 @@
     end
   end
 
+  // A write to LOST_COUNT with byte 0 enabled, as held while its response waits. Both holding
+  // registers load on every take and are stable while b_pending is high.
+  assign write_pending = b_pending;
+  assign lost_count_clear_held = aw_addr_held[11:2] == LOST_COUNT_WORD && w_strb_held[0];
+
   // Settings, byte by byte
   always_ff @(posedge axi_clk) begin
     if (!axi_rst_n) begin
diff -ru a/rtl/ags_core_events.sv b/rtl/ags_core_events.sv
--- a/rtl/ags_core_events.sv
+++ b/rtl/ags_core_events.sv
@@ -7,6 +7,8 @@
   input  logic              rst_n,
   input  logic              axi_edge_next,
   input  logic [EVENTS-1:0] events,
+  input  logic              b_pending,
+  input  logic              clear_held,
   output logic [EVENTS-1:0] pending,
   output logic [15:0]       count
 );
@@ -33,10 +35,24 @@
     end
   end
 
+  // Clear the count once for each write that sets it to zero
+  // The write's response flag rises on the AXI edge that took the write. Its copy one core cycle
+  // later marks the rise, so the clear is high for the core cycle that follows that edge. The
+  // flag and the held address come from AXI registers, never from the ports, so the path is a
+  // single core cycle.
+  logic b_pending_delayed;
+  logic clear;
+
+  always_ff @(posedge clk) begin
+    b_pending_delayed <= b_pending;
+  end
+
+  assign clear = b_pending && !b_pending_delayed && clear_held;
+
   // Count one kind of event, saturating at all ones. The count steps on the cycle after the event,
   // as pending does, so an AXI read that sees the event's error bit also sees the count.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || clear) begin
       count <= 16'd0;
     end else if (events_seen[COUNTED] && count != 16'hFFFF) begin
       count <= count + 16'd1;
diff -ru a/rtl/ags_shard.sv b/rtl/ags_shard.sv
--- a/rtl/ags_shard.sv
+++ b/rtl/ags_shard.sv
@@ -168,6 +168,8 @@
   logic [15:0] cut_count;
   logic [15:0] blocks_done;
   logic [15:0] lost_count;
+  logic        write_pending;
+  logic        lost_count_clear_held;
   logic        tx_up_seen;
   logic        rx_up_seen;
 
@@ -201,6 +203,8 @@
     .core_blocks_done    (blocks_done),
     .core_lost_count     (lost_count),
     .core_events         (events_pending),
+    .write_pending       (write_pending),
+    .lost_count_clear_held (lost_count_clear_held),
     .own_id              (own_id_setting),
     .scale               (scale_setting),
     .block_count         (block_count_setting),
@@ -221,6 +225,8 @@
     .rst_n         (core_rst_sync_n),
     .axi_edge_next (axi_edge_next),
     .events        (core_events),
+    .b_pending     (write_pending),
+    .clear_held    (lost_count_clear_held),
     .pending       (events_pending),
     .count         (lost_count)
   );
