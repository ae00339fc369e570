--- a/tb/ags_shard_tb.sv
+++ b/tb/ags_shard_tb.sv
@@ -253,6 +253,149 @@
     end
   end
 
+
+  // LOST_COUNT model
+  // Every STATS header that leaves with lost set by this shard's own declaration counts. One that
+  // left as an upstream shard sent it (forwarded, or kept whole in its slot) does not.
+  localparam int LOST_COUNT_TOP = 65535;
+  longint lost_seen[$];
+  longint lost_all[$];
+  int lost_before_reset = 0;
+  longint lost_reset_cycle = -100;
+  bit lost_due[logic [24:0]];
+
+  function automatic bit lost_inherited(logic [24:0] key);
+    for (int i = upstream.sent_log.size() - 1; i >= 0; i--) begin
+      ring_message message = upstream.sent_log[i];
+      if (message.kind() == TYPE_STATS && message.key() == key)
+        return message.flits[0][2] && (message.forwarded || (!message.cut && !message.truncated()
+                                                             && message.sent == message.flits.size()));
+    end
+    return 1'b0;
+  endfunction
+
+  // Own lost declarations up to a cycle, since the last core reset
+  function automatic int lost_model(longint at);
+    int count = 0;
+    foreach (lost_seen[i])
+      if (lost_seen[i] <= at)
+        count++;
+    return count > LOST_COUNT_TOP ? LOST_COUNT_TOP : count;
+  endfunction
+
+  always @(negedge clk) begin
+    flit_t flit;
+    flit = {ring_out_head, ring_out_data};
+    if (!rst_n) begin
+      if (lost_seen.size() > 0)
+        lost_before_reset = lost_seen.size();
+      lost_seen.delete();
+      lost_reset_cycle = cycle;
+    end
+    if (monitors_on && ring_out_valid && ring_out_head && flit_type(flit) == TYPE_STATS && flit[2]
+        && !lost_inherited(flit_key(flit))) begin
+      lost_seen.push_back(cycle);
+      lost_all.push_back(cycle);
+      lost_due.delete(flit_key(flit));
+      if (verbose > 0)
+        note($sformatf("STATS %s leaves lost by this shard's declaration, LOST_COUNT %0d from now", key_text(flit_key(flit)),
+                       lost_seen.size()));
+    end
+  end
+
+  // Writes that clear ERROR.STATS_LOST, seen on the AXI port
+  longint error_clear_cycle = 0;
+  bit write_address_seen = 1'b0;
+  bit write_data_seen = 1'b0;
+  logic [11:0] write_address = '0;
+  logic [31:0] write_data = '0;
+  logic [3:0] write_strobes = '0;
+
+  always @(negedge clk) begin
+    if (!axi_rst_n) begin
+      write_address_seen = 1'b0;
+      write_data_seen = 1'b0;
+      // events before the release and in the first cycles after it are not recorded
+      error_clear_cycle = cycle + 4;
+    end else if (axi_edge_next) begin
+      if (axi_awvalid && axi_awready) begin
+        write_address_seen = 1'b1;
+        write_address = axi_awaddr;
+      end
+      if (axi_wvalid && axi_wready) begin
+        write_data_seen = 1'b1;
+        write_data = axi_wdata;
+        write_strobes = axi_wstrb;
+      end
+      if (write_address_seen && write_data_seen) begin
+        if (write_address == REG_ERROR && write_strobes[0] && write_data[ERROR_STATS_LOST])
+          error_clear_cycle = cycle;
+        write_address_seen = 1'b0;
+        write_data_seen = 1'b0;
+      end
+    end
+  end
+
+  // Each read of LOST_COUNT lies between the model three cycles and one cycle before the AXI edge
+  // that takes it, and each read of ERROR shows STATS_LOST exactly when an own declaration has
+  // left since the last clear. Events close to a clear or to the read are not judged.
+  longint lost_read_cycle = -1;
+  longint error_read_cycle = -1;
+  int lost_reads_checked = 0;
+  int error_reads_checked = 0;
+
+  function automatic void check_lost_read(logic [31:0] value, logic [1:0] response, longint at);
+    int low = lost_model(at - 3);
+    int high = lost_model(at - 1);
+    lost_reads_checked++;
+    if (response != RESP_OKAY)
+      fail($sformatf("read of LOST_COUNT answered %0d", response));
+    if (at - lost_reset_cycle <= 3) begin
+      if (value != 0 && (value < low || value > (high > lost_before_reset ? high : lost_before_reset)))
+        fail($sformatf("LOST_COUNT reads %0d at a core reset, expected 0 or %0d to %0d", value, low, lost_before_reset));
+    end else if (value < low || value > high) begin
+      fail($sformatf("LOST_COUNT reads %0d (%h), expected %0d%s", value, value, high, low == high ? "" : $sformatf(" or %0d", low)));
+    end
+  endfunction
+
+  function automatic void check_error_read(logic [31:0] value, longint at);
+    int sure = 0;
+    int near = 0;
+    foreach (lost_all[i]) begin
+      if ((lost_all[i] > error_clear_cycle - 6 && lost_all[i] <= error_clear_cycle + 2) || lost_all[i] > at - 6)
+        near++;
+      else if (lost_all[i] > error_clear_cycle + 2)
+        sure++;
+    end
+    if (near > 0)
+      return;
+    error_reads_checked++;
+    if (value[ERROR_STATS_LOST] != (sure > 0))
+      fail($sformatf("ERROR.STATS_LOST reads %0d after %0d own lost STATS since it was last cleared", value[ERROR_STATS_LOST], sure));
+  endfunction
+
+  always @(negedge clk) begin
+    if (!axi_rst_n) begin
+      lost_read_cycle = -1;
+      error_read_cycle = -1;
+    end else if (axi_edge_next && monitors_on) begin
+      if (axi_rvalid && axi_rready) begin
+        if (lost_read_cycle >= 0)
+          check_lost_read(axi_rdata, axi_rresp, lost_read_cycle);
+        if (error_read_cycle >= 0)
+          check_error_read(axi_rdata, error_read_cycle);
+        lost_read_cycle = -1;
+        error_read_cycle = -1;
+      end
+      if (axi_arvalid && axi_arready) begin
+        if (axi_araddr == REG_LOST_COUNT)
+          lost_read_cycle = cycle;
+        if (axi_araddr == REG_ERROR)
+          error_read_cycle = cycle;
+      end
+    end
+  end
+
   // Helpers
 
   task automatic step(int count = 1);
@@ -476,6 +619,7 @@
       lost_header_only[key] = 1'b1;
     end
     pass_extra_must[ERROR_STATS_LOST] = 1'b1;
+    lost_due[key] = 1'b1;
   endfunction
 
   task automatic wait_pass_end(string what, int limit);
@@ -509,6 +653,7 @@
 
   task automatic check_error(logic [31:0] must, logic [31:0] may, string what);
     logic [31:0] value;
+    logic [31:0] lost_value;
     reg_read(REG_ERROR, value);
     if ((value & must) != must || (value & ~may & 32'h7F) != 0)
       fail($sformatf("%s: ERROR reads %h, expected the bits %h and no others than %h", what, value, must, may));
@@ -516,6 +661,111 @@
       fail($sformatf("%s: ERROR reads %h with bits above 6", what, value));
     reg_write(REG_ERROR, value);
     reg_expect(REG_ERROR, 32'h0, '1, " (ERROR after clearing)");
+    reg_read(REG_LOST_COUNT, lost_value);
+  endtask
+
+  // LOST_COUNT against the model, on a quiet link
+  task automatic check_lost_count(string what, bit nonzero = 1'b0);
+    logic [31:0] value;
+    reg_read(REG_LOST_COUNT, value);
+    if (value != lost_model(cycle))
+      fail($sformatf("%s: LOST_COUNT reads %0d, expected %0d", what, value, lost_model(cycle)));
+    if (nonzero && value == 0)
+      fail($sformatf("%s: LOST_COUNT is 0, so the reset below would clear nothing", what));
+  endtask
+
+  // A read of LOST_COUNT offered in the first AXI cycle after a reset's release
+  task automatic lost_count_after_release(string what, int wanted, int edges_allowed);
+    logic [31:0] value;
+    longint edges_before = axi.edges;
+    reg_read(REG_LOST_COUNT, value);
+    note($sformatf("LOST_COUNT read after %s taken %0d AXI edges after the release: %0d", what, axi.ar_edge - edges_before,
+                   value));
+    if (axi.ar_edge - edges_before > edges_allowed)
+      fail($sformatf("read of LOST_COUNT after %s taken %0d AXI edges after the release, more than %0d", what,
+                     axi.ar_edge - edges_before, edges_allowed));
+    if (value != wanted)
+      fail($sformatf("LOST_COUNT reads %0d in the first AXI cycle after %s, expected %0d", value, what, wanted));
+  endtask
+
+  // Every STATS that the bench expects lost by this shard's own declaration was counted
+  function automatic void check_lost_due(string what);
+    foreach (lost_due[key])
+      fail($sformatf("%s: lost STATS %s never left as this shard's own declaration", what, key_text(key)));
+    lost_due.delete();
+  endfunction
+
+  // Reads of LOST_COUNT in the background, while lost STATS leave
+  bit lost_reader_on = 1'b0;
+  bit lost_reader_done = 1'b1;
+  int lost_reader_reads = 0;
+  int lost_reader_changes = 0;
+
+  task automatic start_lost_reader();
+    lost_reader_on = 1'b1;
+    lost_reader_reads = 0;
+    lost_reader_changes = 0;
+    fork
+      lost_count_reader();
+    join_none
+  endtask
+
+  task automatic lost_count_reader();
+    logic [31:0] value;
+    logic [31:0] last;
+    logic [1:0] response;
+    bit aborted;
+    bit first = 1'b1;
+    lost_reader_done = 1'b0;
+    while (lost_reader_on) begin
+      axi.read(REG_LOST_COUNT, value, response, aborted);
+      if (!aborted) begin
+        lost_reader_reads++;
+        if (!first && value != last)
+          lost_reader_changes++;
+        first = 1'b0;
+        last = value;
+      end
+      step(4);
+    end
+    lost_reader_done = 1'b1;
+  endtask
+
+  task automatic stop_lost_reader(string what);
+    lost_reader_on = 1'b0;
+    while (!lost_reader_done)
+      step();
+    note($sformatf("%s: %0d reads of LOST_COUNT in the traffic, %0d of them after a step", what, lost_reader_reads,
+                   lost_reader_changes));
+    if (lost_reader_changes == 0)
+      fail($sformatf("%s: LOST_COUNT never stepped while it was read in the traffic", what));
+  endtask
+
+  // Forwarded BLOCKs whose STATS this shard declares lost in one short upstream reset, all in the
+  // same cycle when both slots wait
+  task automatic lost_in_partner_reset(shard_case item, int src, int blocks, string what);
+    ring_message block;
+    ring_message lost;
+    for (int b = 0; b < blocks; b++) begin
+      block = item.messages[0].copy();
+      block.flits[0] = header_flit(TYPE_BLOCK, src + b, 0, 1);
+      upstream.push(block);
+    end
+    while (!upstream.idle())
+      step();
+    step(5);
+    for (int b = 0; b < blocks; b++) begin
+      lost = new();
+      lost.flits.push_back(header_flit(TYPE_STATS, src + b, 0, 1, 1));
+      for (int k = 0; k < STATS_FLITS; k++)
+        lost.flits.push_back(payload_flit({32'h0, 32'hFF80_0000, 32'h0, 32'hFF80_0000}));
+      expect_stats(lost);
+      lost_due[lost.key()] = 1'b1;
+    end
+    upstream.reset_for(2);
+    wait_link_drained(what, 3000);
+    check_error(32'h1 << ERROR_STATS_LOST, 32'h1 << ERROR_STATS_LOST, what);
+    check_lost_due(what);
   endtask
 
   task automatic finish_pass(shard_case item, string what, int blocks = -1, int limit = 0);
@@ -528,6 +778,7 @@
     reg_expect(REG_BLOCKS_DONE, blocks < 0 ? pass_expected_blocks : blocks, 32'hFFFF, " (BLOCKS_DONE)");
     reg_expect(REG_CUT_COUNT, pass_expected_cuts, 32'hFFFF, " (CUT_COUNT)");
     check_error(item.must_error | pass_extra_must, item.may_error | pass_extra_may | pass_extra_must, what);
+    check_lost_due(what);
     note($sformatf("%s: pass finished, %0d merged and %0d forwarded messages checked", what, merged_received, forwarded_received));
   endtask
 
@@ -670,7 +921,7 @@
     logic [1:0] read_response;
     bit write_aborted;
     bit read_aborted;
-    logic [11:0] unlisted[4] = '{12'h028, 12'h02C, 12'h100, 12'hFFC};
+    logic [11:0] unlisted[4] = '{12'h02C, 12'h030, 12'h100, 12'hFFC};
 
     note("register checks");
     reg_expect(REG_ID, ID_VALUE, '1, " (ID)");
@@ -682,6 +933,7 @@
     reg_expect(REG_ERROR, 0, '1, " (ERROR reset)");
     reg_expect(REG_CUT_COUNT, 0, '1, " (CUT_COUNT reset)");
     reg_expect(REG_BLOCKS_DONE, 0, '1, " (BLOCKS_DONE reset)");
+    reg_expect(REG_LOST_COUNT, 0, '1, " (LOST_COUNT reset)");
 
     // unlisted addresses
     foreach (unlisted[i]) begin
@@ -695,6 +947,8 @@
     reg_expect(REG_ID, ID_VALUE, '1, " (ID after a write)");
     reg_write(REG_LOAD_COUNT, 32'h3FF);
     reg_expect(REG_LOAD_COUNT, 0, '1, " (LOAD_COUNT after a write)");
+    reg_write(REG_LOST_COUNT, 32'hFFFF_FFFF);
+    reg_expect(REG_LOST_COUNT, 0, '1, " (LOST_COUNT after a write)");
     reg_write(REG_STATUS, 32'h1F);
     reg_expect(REG_STATUS, 32'h0E, 32'h1F, " (STATUS after a write)");
 
@@ -1034,7 +1288,9 @@
     for (int i = 6; i < copies.size(); i++)
       upstream.push(copies[i]);
     expect_lost(item, item.computed_keys[0]);
+    start_lost_reader();
     finish_pass(item, "third header");
+    stop_lost_reader("third header");
     if (!copies[1].forwarded)
       fail("STATS 0, arriving after its lost copy had left, was not forwarded unchanged");
   endtask
@@ -1279,6 +1535,9 @@
     // the cut block counts, so the pass ends with BLOCK 0 alone
     wait_pass_end("pass ended by a cut BLOCK", 6000);
 
+    // LOST_COUNT read in the background while the lost STATS below leave
+    start_lost_reader();
+
     // STATS of the forwarded BLOCK 1 lost in a partner reset, then sent after the lost one has left
     upstream.push(blocks[1]);
     while (!upstream.idle())
@@ -1307,6 +1566,7 @@
     upstream.push(blocks[4]);
     upstream.push(stats[blocks[4].key()]);
     finish_pass(item, "pass with upstream resets", item.block_count);
+    stop_lost_reader("pass with upstream resets");
     if (!stats[blocks[1].key()].forwarded)
       fail("the STATS that came after its lost copy was not forwarded unchanged");
 
@@ -1342,6 +1602,7 @@
     for (int k = 0; k < STATS_FLITS; k++)
       lost.flits.push_back(payload_flit({32'h0, 32'hFF80_0000, 32'h0, 32'hFF80_0000}));
     expect_stats(lost);
+    lost_due[lost.key()] = 1'b1;
     upstream.reset_for(2);
     cut_block = other.messages[0].copy();
     cut_block.flits[0] = header_flit(TYPE_BLOCK, 249, 1, 2);
@@ -1372,7 +1633,12 @@
 
     // reset with an idle link: both links must come back with every credit
     note("core reset with an idle link");
+    check_lost_count("before the core reset", 1'b1);
+    reg_write(REG_LOST_COUNT, 32'hFFFF_FFFF);
+    reg_write(REG_LOST_COUNT, 32'h0);
+    check_lost_count("after writes to LOST_COUNT", 1'b1);
     core_reset(CORE_RESET_CYCLES);
+    lost_count_after_release("a core reset", 0, 2);
     wait_link_up("after a core reset on an idle link");
     send_forwarded(stats_message(90, 0, 1));
     send_forwarded(stats_message(90, 1, 2));
@@ -1554,6 +1820,8 @@
     bit read_aborted;
     longint release_edges;
     startup(40, 40);
+    lost_in_partner_reset(item, 246, 2, "two STATS lost in one partner reset");
+    check_lost_count("before the AXI resets", 1'b1);
     configure(item);
     load_rows(item.local_beats);
     start_pass(item);
@@ -1604,6 +1872,7 @@
     reg_read(REG_BLOCKS_DONE, value);
     if (value[15:0] < 1)
       fail("BLOCKS_DONE cleared by the AXI reset");
+    check_lost_count("after the AXI reset in mid-pass", 1'b1);
 
     // the pass ends with the settings that it latched
     finish_pass(item, "pass across an AXI reset");
@@ -1619,6 +1888,7 @@
           upstream.push(stray);
         end
       join
+      lost_count_after_release("an AXI reset", 2, 5);
       wait_link_drained("stray flit during the AXI reset", 200);
       check_error('0, '0, "event during the AXI reset");
     end
@@ -1800,6 +2070,7 @@
       forget_shard_state();
     join
     upstream.flush();
+    lost_count_after_release("both resets", 0, 2);
     check_error('0, 32'h1 << ERROR_CORE_RESET, "both resets in a pass");
     reg_expect(REG_OWN_ID, 0, '1, " (OWN_ID after both resets)");
     wait_link_up("after both resets");
@@ -1902,6 +2173,8 @@
     if (passthrough.checked == 0)
       fail("the pass-through bus was never checked");
     note($sformatf("pass-through: %0d cycles checked", passthrough.checked));
+    note($sformatf("LOST_COUNT: %0d own lost STATS, %0d reads and %0d reads of ERROR judged", lost_all.size(),
+                   lost_reads_checked, error_reads_checked));
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
--- a/tb/ags_tb_pkg.sv
+++ b/tb/ags_tb_pkg.sv
@@ -22,8 +22,9 @@
   localparam logic [11:0] REG_ERROR = 12'h01C;
   localparam logic [11:0] REG_CUT_COUNT = 12'h020;
   localparam logic [11:0] REG_BLOCKS_DONE = 12'h024;
+  localparam logic [11:0] REG_LOST_COUNT = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h4147_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4147_5302;
   localparam logic [31:0] SCALE_RESET = 32'h3F80_0000;
 
   localparam int STATUS_BUSY = 0;
