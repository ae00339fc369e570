diff --git a/rtl/ags_axi_regs.sv b/rtl/ags_axi_regs.sv
index b699acb..c1d1a6c 100644
--- a/rtl/ags_axi_regs.sv
+++ b/rtl/ags_axi_regs.sv
@@ -33,6 +33,7 @@ module ags_axi_regs (
   input  logic [9:0]  core_load_count,
   input  logic [15:0] core_cut_count,
   input  logic [15:0] core_blocks_done,
+  input  logic [15:0] core_lost_count,
   input  logic [5:0]  core_events,
 
   output logic [7:0]  own_id,
@@ -41,7 +42,7 @@ module ags_axi_regs (
   output logic        start_strobe
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h41475301;
+  localparam logic [31:0] BLOCK_ID = 32'h41475302;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -56,6 +57,7 @@ module ags_axi_regs (
   localparam logic [9:0] ERROR_WORD = 10'd7;
   localparam logic [9:0] CUT_COUNT_WORD = 10'd8;
   localparam logic [9:0] BLOCKS_DONE_WORD = 10'd9;
+  localparam logic [9:0] LOST_COUNT_WORD = 10'd10;
 
   // Error bits
   localparam int START_REJECTED = 0;
@@ -168,7 +170,7 @@ module ags_axi_regs (
   logic write_block_count;
   logic write_error;
 
-  assign write_mapped = write_word <= BLOCKS_DONE_WORD;
+  assign write_mapped = write_word <= LOST_COUNT_WORD;
   assign write_ctrl = write_fire && write_word == CTRL_WORD;
   assign write_own_id = write_fire && write_word == OWN_ID_WORD;
   assign write_scale = write_fire && write_word == SCALE_WORD;
@@ -288,6 +290,7 @@ module ags_axi_regs (
       ERROR_WORD: read_value = {25'd0, error_bits};
       CUT_COUNT_WORD: read_value = {16'd0, core_cut_count};
       BLOCKS_DONE_WORD: read_value = {16'd0, core_blocks_done};
+      LOST_COUNT_WORD: read_value = {16'd0, core_lost_count};
       default: read_mapped = 1'b0;
     endcase
   end
diff --git a/rtl/ags_core_events.sv b/rtl/ags_core_events.sv
index e7c8bc7..8bcf19f 100644
--- a/rtl/ags_core_events.sv
+++ b/rtl/ags_core_events.sv
@@ -1,12 +1,14 @@
 // Core events held for the AXI domain
 module ags_core_events #(
-  parameter int EVENTS = 6
+  parameter int EVENTS = 6,
+  parameter int COUNTED = 3
 ) (
   input  logic              clk,
   input  logic              rst_n,
   input  logic              axi_edge_next,
   input  logic [EVENTS-1:0] events,
-  output logic [EVENTS-1:0] pending
+  output logic [EVENTS-1:0] pending,
+  output logic [15:0]       count
 );
 
   // Register the pulses where they converge
@@ -31,4 +33,14 @@ module ags_core_events #(
     end
   end
 
+  // Count one kind of event, saturating at all ones. The count steps on the cycle after the event,
+  // as pending does, so an AXI read that sees the event's error bit also sees the count.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count <= 16'd0;
+    end else if (events_seen[COUNTED] && count != 16'hFFFF) begin
+      count <= count + 16'd1;
+    end
+  end
+
 endmodule
diff --git a/rtl/ags_shard.sv b/rtl/ags_shard.sv
index f7c1fac..91ac803 100644
--- a/rtl/ags_shard.sv
+++ b/rtl/ags_shard.sv
@@ -167,6 +167,7 @@ module ags_shard
   logic [9:0]  load_count;
   logic [15:0] cut_count;
   logic [15:0] blocks_done;
+  logic [15:0] lost_count;
   logic        tx_up_seen;
   logic        rx_up_seen;
 
@@ -198,6 +199,7 @@ module ags_shard
     .core_load_count     (load_count),
     .core_cut_count      (cut_count),
     .core_blocks_done    (blocks_done),
+    .core_lost_count     (lost_count),
     .core_events         (events_pending),
     .own_id              (own_id_setting),
     .scale               (scale_setting),
@@ -209,15 +211,18 @@ module ags_shard
   assign start = start_strobe && !axi_edge_next;
 
   // The load path and the event hold leave reset with the synchronizer, so the load port can take a
-  // beat in the first cycles after the release
+  // beat in the first cycles after the release. Event 3 (a STATS that this shard declares lost, sent
+  // by the ring transmitter) is also counted for LOST_COUNT.
   ags_core_events #(
-    .EVENTS (6)
+    .EVENTS  (6),
+    .COUNTED (3)
   ) u_core_events (
     .clk           (clk),
     .rst_n         (core_rst_sync_n),
     .axi_edge_next (axi_edge_next),
     .events        (core_events),
-    .pending       (events_pending)
+    .pending       (events_pending),
+    .count         (lost_count)
   );
 
   // Ring receiver at the west edge
