diff -ru a/tb/ags_shard_tb.sv b/tb/ags_shard_tb.sv
--- a/tb/ags_shard_tb.sv
+++ b/tb/ags_shard_tb.sv
@@ -27,6 +27,9 @@
   longint axi_release = 0;
   bit pass_open = 1'b0;
   longint watchdog_cycles = 70000;
+  // Core cycles of the first reset before the outputs are judged. A netlist from an unknown start
+  // needs 8: two AXI edges for the AXI registers, as in the four-state reset check.
+  int monitors_from = 3;
   string test_name = "basic";
   string case_root = "tests/cases";
 
@@ -263,6 +266,9 @@
   int lost_before_reset = 0;
   longint lost_reset_cycle = -100;
   bit lost_due[logic [24:0]];
+  longint lost_cycle[logic [24:0]];
+  // AXI edges that took a clearing write of LOST_COUNT
+  longint lost_clears[$];
 
   function automatic bit lost_inherited(logic [24:0] key);
     for (int i = upstream.sent_log.size() - 1; i >= 0; i--) begin
@@ -274,11 +280,17 @@
     return 1'b0;
   endfunction
 
-  // Own lost declarations up to a cycle, since the last core reset
+  // Own lost declarations up to a cycle, since the last core reset and since the last clear that
+  // has acted. A clear taken on AXI edge E zeroes the count on core edge E+1, which drops the step
+  // of the pulse in cycle E-1, so the count after it holds the pulses from cycle E on.
   function automatic int lost_model(longint at);
     int count = 0;
+    longint from = -1;
+    foreach (lost_clears[i])
+      if (lost_clears[i] <= at + 1)
+        from = lost_clears[i];
     foreach (lost_seen[i])
-      if (lost_seen[i] <= at)
+      if (lost_seen[i] <= at && lost_seen[i] >= from)
         count++;
     return count > LOST_COUNT_TOP ? LOST_COUNT_TOP : count;
   endfunction
@@ -296,6 +308,7 @@
         && !lost_inherited(flit_key(flit))) begin
       lost_seen.push_back(cycle);
       lost_all.push_back(cycle);
+      lost_cycle[flit_key(flit)] = cycle;
       lost_due.delete(flit_key(flit));
       if (verbose > 0)
         note($sformatf("STATS %s leaves lost by this shard's declaration, LOST_COUNT %0d from now", key_text(flit_key(flit)),
@@ -330,15 +343,17 @@
       if (write_address_seen && write_data_seen) begin
         if (write_address == REG_ERROR && write_strobes[0] && write_data[ERROR_STATS_LOST])
           error_clear_cycle = cycle;
+        if (write_address[11:2] == REG_LOST_COUNT[11:2] && write_strobes[0])
+          lost_clears.push_back(cycle + 1);
         write_address_seen = 1'b0;
         write_data_seen = 1'b0;
       end
     end
   end
 
-  // Each read of LOST_COUNT lies between the model three cycles and one cycle before the AXI edge
-  // that takes it, and each read of ERROR shows STATS_LOST exactly when an own declaration has
-  // left since the last clear. Events close to a clear or to the read are not judged.
+  // Each read of LOST_COUNT equals the model of one of the three cycles before the AXI edge that
+  // takes it, and each read of ERROR shows STATS_LOST exactly when an own declaration has left
+  // since the last clear. Events close to a clear of ERROR or to the read are not judged.
   longint lost_read_cycle = -1;
   longint error_read_cycle = -1;
   int lost_reads_checked = 0;
@@ -346,6 +361,7 @@
 
   function automatic void check_lost_read(logic [31:0] value, logic [1:0] response, longint at);
     int low = lost_model(at - 3);
+    int middle = lost_model(at - 2);
     int high = lost_model(at - 1);
     lost_reads_checked++;
     if (response != RESP_OKAY)
@@ -353,8 +369,9 @@
     if (at - lost_reset_cycle <= 3) begin
       if (value != 0 && (value < low || value > (high > lost_before_reset ? high : lost_before_reset)))
         fail($sformatf("LOST_COUNT reads %0d at a core reset, expected 0 or %0d to %0d", value, low, lost_before_reset));
-    end else if (value < low || value > high) begin
-      fail($sformatf("LOST_COUNT reads %0d (%h), expected %0d%s", value, value, high, low == high ? "" : $sformatf(" or %0d", low)));
+    end else if (value != low && value != middle && value != high) begin
+      fail($sformatf("LOST_COUNT reads %0d (%h), expected %0d%s", value, value, high,
+                     low == high && middle == high ? "" : $sformatf(" or %0d or %0d", middle, low)));
     end
   endfunction
 
@@ -546,7 +563,7 @@
         downstream.leave_reset();
       end
       begin
-        step(3);
+        step(monitors_from);
         monitors_on = 1'b1;
       end
     join
@@ -1116,6 +1133,315 @@
     end
   endtask
 
+  // LOST_COUNT clears
+
+  // A lost-STATS pulse on demand: a forwarded BLOCK holds a slot, and a reset of the upstream
+  // partner two cycles long declares its STATS lost. The lost header leaves a fixed number of
+  // core cycles after the reset starts, which the first use in a run measures, so that later
+  // resets can be placed for a pulse in a chosen core cycle.
+  int lost_latency = -1;
+  int lost_blocks = 0;
+  logic [24:0] lost_waiting[$];
+
+  task automatic block_for_lost(string what);
+    ring_message block = new();
+    ring_message lost = new();
+    longint start = cycle;
+    lost_blocks++;
+    block.flits.push_back(header_flit(TYPE_BLOCK, 236, lost_blocks % 2, lost_blocks));
+    for (int k = 0; k < BLOCK_FLITS; k++)
+      block.flits.push_back(payload_flit({$urandom, $urandom, $urandom, $urandom}));
+    lost.flits.push_back(header_flit(TYPE_STATS, 236, lost_blocks % 2, lost_blocks, 1));
+    for (int k = 0; k < STATS_FLITS; k++)
+      lost.flits.push_back(payload_flit({32'h0, 32'hFF80_0000, 32'h0, 32'hFF80_0000}));
+    upstream.push(block);
+    while (!block_received.exists(block.key())) begin
+      step();
+      if (cycle - start > 3000) begin
+        fail($sformatf("%s: forwarded BLOCK %s not out after 3000 cycles", what, key_text(block.key())));
+        return;
+      end
+    end
+    expect_stats(lost);
+    lost_due[lost.key()] = 1'b1;
+    lost_waiting.push_back(block.key());
+  endtask
+
+  // Idle link with every credit back on both sides
+  task automatic settle_link(string what);
+    longint start = cycle;
+    while (!(upstream.idle() && upstream.credits == FIFO_DEPTH && downstream.owed == 0 && downstream.occupancy == 0
+             && ring_in_rx_up && ring_out_tx_up)) begin
+      step();
+      if (cycle - start > 400) begin
+        fail($sformatf("%s: link not idle with full credits after 400 cycles", what));
+        return;
+      end
+    end
+    step(8);
+  endtask
+
+  // Start the partner's reset just after this negedge, so it acts on the next one whatever the
+  // order of the processes at this edge
+  task automatic partner_reset_now();
+    #0.1;
+    upstream.enter_reset();
+    step(2);
+    #0.1;
+    upstream.leave_reset();
+  endtask
+
+  task automatic wait_lost_left(string what);
+    longint start = cycle;
+    while (lost_waiting.size() > 0) begin
+      if (stats_left.exists(lost_waiting[0])) begin
+        lost_waiting.pop_front();
+      end else begin
+        step();
+        if (cycle - start > 2000) begin
+          fail($sformatf("%s: lost STATS %s not out after 2000 cycles", what, key_text(lost_waiting[0])));
+          lost_waiting.delete();
+          return;
+        end
+      end
+    end
+    step(12);
+  endtask
+
+  // STATS declared lost, up to two of them in each partner reset
+  task automatic lose_stats(int count, string what);
+    while (count > 0) begin
+      int blocks = count > 1 ? 2 : 1;
+      for (int b = 0; b < blocks; b++)
+        block_for_lost(what);
+      settle_link(what);
+      partner_reset_now();
+      wait_lost_left(what);
+      count -= blocks;
+    end
+  endtask
+
+  task automatic measure_lost_latency();
+    logic [24:0] key;
+    longint trigger;
+    block_for_lost("lost STATS latency");
+    key = lost_waiting[0];
+    settle_link("lost STATS latency");
+    trigger = cycle;
+    partner_reset_now();
+    wait_lost_left("lost STATS latency");
+    if (!lost_cycle.exists(key)) begin
+      fail("no lost-STATS pulse to measure");
+      return;
+    end
+    lost_latency = int'(lost_cycle[key] - trigger);
+    note($sformatf("lost-STATS pulse %0d core cycles after the partner's reset starts", lost_latency));
+    if (lost_latency < 2 || lost_latency > 200)
+      fail($sformatf("lost-STATS pulse %0d cycles after the partner's reset, which no placement can use", lost_latency));
+  endtask
+
+  // Whether core edge at is an axi_clk edge, asked at a negedge
+  function automatic bit axi_edge_at(longint at);
+    longint next_edge = axi_edge_next ? cycle + 1 : cycle + 2;
+    return ((at - next_edge) % 2) == 0;
+  endfunction
+
+  // LOST_COUNT on a quiet link: exactly the count that the case gives, which the model must agree with
+  task automatic expect_lost_exact(int wanted, string what);
+    logic [31:0] value;
+    if (lost_all.size() > 0 && cycle - lost_all[lost_all.size() - 1] < 4)
+      fail($sformatf("%s: LOST_COUNT read placed %0d cycles after a lost-STATS pulse", what, cycle - lost_all[lost_all.size() - 1]));
+    reg_read(REG_LOST_COUNT, value);
+    if (value != wanted)
+      fail($sformatf("%s: LOST_COUNT reads %0d, expected exactly %0d", what, value, wanted));
+    if (lost_model(cycle) != wanted)
+      fail($sformatf("%s: the bench's LOST_COUNT model gives %0d, the case %0d", what, lost_model(cycle), wanted));
+    if (verbose > 0)
+      note($sformatf("%s: LOST_COUNT %0d", what, value));
+  endtask
+
+  // A clearing write whose last channel is taken on AXI edge E, and a lost-STATS pulse in core cycle
+  // E - offset. The write's delays hold one channel back by AXI cycles, response_hold keeps BREADY
+  // low after the write is taken, and writes = 2 follows it with a second clearing write at once.
+  // While a held response waits, LOST_COUNT is read ten cycles after E.
+  task automatic clear_at_pulse(int offset, int wanted, string what, int address_delay = 0, int data_delay = 0,
+                                int response_hold = 0, int writes = 1, logic [3:0] strobes = 4'h1);
+    int lead = 2 * (address_delay > data_delay ? address_delay : data_delay);
+    int clears_before = lost_clears.size();
+    longint target;
+    longint trigger;
+    longint launch;
+    logic [24:0] key;
+    logic [31:0] value;
+    logic [1:0] response;
+    bit aborted;
+
+    if (lost_latency < 0)
+      measure_lost_latency();
+    block_for_lost(what);
+    key = lost_waiting[lost_waiting.size() - 1];
+    settle_link(what);
+    target = cycle + lost_latency + (offset > 0 ? offset : 0) + lead + 8;
+    if (!axi_edge_at(target))
+      target++;
+    trigger = target - offset - lost_latency;
+    launch = target - 3 - lead;
+    fork
+      begin
+        while (cycle < trigger)
+          step();
+        partner_reset_now();
+      end
+      begin
+        while (cycle < launch)
+          step();
+        axi.write_placed(REG_LOST_COUNT, $urandom, strobes, address_delay, data_delay, response_hold, 12'h000, 4'h0,
+                         response, aborted, writes);
+      end
+      if (response_hold > 0) begin
+        while (cycle < target + 10)
+          step();
+        reg_read(REG_LOST_COUNT, value);
+        if (!axi_bvalid)
+          fail($sformatf("%s: the response was taken before the read while it waits", what));
+        if (value != wanted)
+          fail($sformatf("%s: LOST_COUNT reads %0d while the response waits, expected exactly %0d", what, value, wanted));
+      end
+    join
+    wait_lost_left(what);
+
+    // the placement happened as planned
+    if (aborted || response != RESP_OKAY)
+      fail($sformatf("%s: clearing write answered %0d%s", what, response, aborted ? ", aborted" : ""));
+    if (lost_clears.size() != clears_before + writes)
+      fail($sformatf("%s: %0d clearing writes taken, expected %0d", what, lost_clears.size() - clears_before, writes));
+    else if (lost_clears[clears_before] != target)
+      fail($sformatf("%s: clearing write taken on edge %0d, placed for %0d", what, lost_clears[clears_before], target));
+    if (!lost_cycle.exists(key) || lost_cycle[key] != target - offset)
+      fail($sformatf("%s: lost-STATS pulse in cycle %0d, placed for %0d", what, lost_cycle.exists(key) ? lost_cycle[key] : -1,
+                     target - offset));
+    note($sformatf("%s: clear taken on edge E = %0d, pulse in cycle E%s%0d", what, target, offset > 0 ? "-" : "+",
+                   offset > 0 ? offset : -offset));
+    if (writes > 1 && lost_clears.size() == clears_before + writes) begin
+      note($sformatf("%s: next clearing write taken on edge E+%0d", what, lost_clears[clears_before + 1] - target));
+      if (lost_clears[clears_before + 1] - target < 2)
+        fail($sformatf("%s: clearing writes taken %0d core cycles apart", what, lost_clears[clears_before + 1] - target));
+    end
+    expect_lost_exact(wanted, what);
+  endtask
+
+  // Writes of LOST_COUNT and its neighbours that must keep the count
+  task automatic writes_that_keep(int count);
+    logic [3:0] strobes[4] = '{4'hE, 4'h2, 4'h0, 4'hC};
+    logic [1:0] response;
+    bit aborted;
+    foreach (strobes[i]) begin
+      reg_write(REG_LOST_COUNT, 32'hFFFF_FFFF, strobes[i]);
+      expect_lost_exact(count, $sformatf("write of LOST_COUNT with WSTRB %h", strobes[i]));
+    end
+    for (int b = 2; b < 12; b++) begin
+      logic [11:0] address = REG_LOST_COUNT ^ (12'h1 << b);
+      reg_write(address, 32'hFFFF_FFFF, 4'hF, address inside {REG_CUT_COUNT, REG_STATUS} ? RESP_OKAY : RESP_SLVERR);
+    end
+    expect_lost_exact(count, "writes to the addresses one bit away from 0x028");
+
+    // idle channels showing 0x028 and strobe 0x1 around writes that do not clear
+    axi.write_placed(REG_BLOCKS_DONE, 32'hFFFF_FFFF, 4'hF, 0, 0, 0, REG_LOST_COUNT, 4'h1, response, aborted);
+    if (aborted || response != RESP_OKAY)
+      fail("write of BLOCKS_DONE with 0x028 on the idle address failed");
+    axi.write_placed(REG_LOST_COUNT, 32'hFFFF_FFFF, 4'hE, 0, 3, 0, REG_LOST_COUNT, 4'h1, response, aborted);
+    if (aborted || response != RESP_OKAY)
+      fail("write of LOST_COUNT with WSTRB E after its address failed");
+    axi.write_placed(REG_LOST_COUNT, 32'hFFFF_FFFF, 4'h2, 3, 0, 0, REG_LOST_COUNT, 4'h1, response, aborted);
+    if (aborted || response != RESP_OKAY)
+      fail("write of LOST_COUNT with WSTRB 2 ahead of its address failed");
+    expect_lost_exact(count, "writes that do not clear, with a clear's values on the idle channels");
+  endtask
+
+  // Clears at this run's clk_div_en phase
+  task automatic clear_cases();
+    logic [31:0] value;
+    logic [31:0] read_value;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    bit aborted;
+    bit read_aborted;
+
+    note($sformatf("LOST_COUNT clears at clk_div_en phase %0d", phase));
+    measure_lost_latency();
+    expect_lost_exact(1, "one lost STATS");
+
+    // a pulse in each cycle around the clear's edge E+1, each clear finding a count of one or more
+    clear_at_pulse(0, 1, "pulse in cycle E, counted after the clear");
+    clear_at_pulse(-1, 1, "pulse in cycle E+1");
+    clear_at_pulse(1, 0, "pulse in cycle E-1, its step dropped");
+    clear_at_pulse(2, 0, "pulse in cycle E-2, cleared with the count");
+    clear_at_pulse(3, 0, "pulse in cycle E-3");
+
+    // clear in mid-count, with a read taken on the clearing write's AXI edge
+    lose_stats(3, "count of three");
+    expect_lost_exact(3, "three lost STATS");
+    fork
+      axi.write_placed(REG_LOST_COUNT, 32'hA5A5_A5A5, 4'h1, 0, 0, 0, 12'h000, 4'h0, response, aborted);
+      axi.read(REG_LOST_COUNT, read_value, read_response, read_aborted);
+    join
+    if (aborted || read_aborted || response != RESP_OKAY || read_response != RESP_OKAY)
+      fail("clearing write and read of LOST_COUNT in one AXI cycle failed");
+    if (axi.ar_edge != axi.aw_edge || axi.ar_edge != axi.w_edge)
+      fail($sformatf("read and clearing write presented together were taken on different AXI edges (%0d, %0d, %0d)",
+                     axi.ar_edge, axi.aw_edge, axi.w_edge));
+    else if (read_value != 3)
+      fail($sformatf("read of LOST_COUNT taken with its clearing write returned %0d, not the old count 3", read_value));
+    expect_lost_exact(0, "after the clear in mid-count");
+    reg_read(REG_ERROR, value);
+    if (!value[ERROR_STATS_LOST])
+      fail($sformatf("ERROR.STATS_LOST changed by the clear of LOST_COUNT (ERROR %h)", value));
+    reg_write(REG_ERROR, 32'h1 << ERROR_STATS_LOST);
+    reg_expect(REG_ERROR, 32'h0, '1, " (ERROR after clearing STATS_LOST)");
+    lose_stats(2, "counting again after the clear");
+    expect_lost_exact(2, "two lost STATS after the clear");
+
+    // strobes without bit 0 and other addresses keep the count, and bit 0 clears whatever the data
+    writes_that_keep(2);
+    reg_write(REG_LOST_COUNT, 32'hFFFF_FFFF, 4'h1);
+    expect_lost_exact(0, "write with WSTRB 1 and data all ones");
+    lose_stats(1, "count before WSTRB F");
+    reg_write(REG_LOST_COUNT, 32'h0000_0000, 4'hF);
+    expect_lost_exact(0, "write with WSTRB F and data zero");
+
+    // one channel held back: the clear acts when the second is taken, so the pulse one cycle
+    // before that edge is dropped
+    lose_stats(1, "count before AW ahead of W");
+    clear_at_pulse(1, 0, "AW three AXI cycles ahead of W, pulse one cycle before W", 0, 3);
+    lose_stats(1, "count before W ahead of AW");
+    clear_at_pulse(1, 0, "W three AXI cycles ahead of AW, pulse one cycle before AW", 3, 0);
+
+    // back-to-back clearing writes, the pulse between them cleared by the second
+    lose_stats(1, "count before back-to-back writes");
+    clear_at_pulse(-1, 0, "back-to-back clearing writes, pulse after the first", 0, 0, 0, 2);
+    lose_stats(1, "count after back-to-back writes");
+    expect_lost_exact(1, "lost STATS after the back-to-back clears");
+
+    // BREADY low after the clearing write: cleared once, and the pulse while the response waits counts
+    clear_at_pulse(-2, 1, "BREADY low for 12 AXI cycles, pulse while the response waits", 0, 0, 12);
+
+    // a read held by RREADY low with ARADDR at word 0 keeps its data
+    lose_stats(3, "count of four");
+    expect_lost_exact(4, "four lost STATS");
+    axi.read_held(REG_LOST_COUNT, REG_ID, 8, value, read_response, read_aborted);
+    if (read_aborted || read_response != RESP_OKAY || value != 4)
+      fail($sformatf("LOST_COUNT read held by RREADY with ARADDR at word 0 returned %0d, response %0d", value, read_response));
+    axi.read_held(REG_ID, REG_LOST_COUNT, 4, value, read_response, read_aborted);
+    if (read_aborted || read_response != RESP_OKAY || value != ID_VALUE)
+      fail($sformatf("ID read held by RREADY returned %h", value));
+    axi.read_held(REG_LOST_COUNT, REG_ID, 8, value, read_response, read_aborted);
+    if (read_aborted || read_response != RESP_OKAY || value != 4)
+      fail($sformatf("LOST_COUNT read held by RREADY after a read of ID returned %0d", value));
+
+    check_error(32'h1 << ERROR_STATS_LOST, 32'h1 << ERROR_STATS_LOST, "LOST_COUNT clears");
+    check_lost_due("LOST_COUNT clears");
+  endtask
+
   // Tests
 
   // One case, start to end, with the options that the run asks for
@@ -1473,6 +1799,58 @@
     start_pass(item);
     finish_pass(item, "pass after the core reset");
 
+    clear_in_core_reset();
+  endtask
+
+  // A clearing write during a core reset, and one taken on the AXI edge of the reset's release
+  task automatic clear_in_core_reset();
+    logic [31:0] value;
+    logic [1:0] response;
+    bit aborted;
+
+    note("clearing write of LOST_COUNT during a core reset");
+    lose_stats(2, "count before the core reset");
+    expect_lost_exact(2, "two lost STATS before the core reset");
+    fork
+      core_reset(CORE_RESET_CYCLES);
+      begin
+        step(8);
+        reg_write(REG_LOST_COUNT, 32'h0, 4'h1);
+        reg_read(REG_LOST_COUNT, value);
+        if (value != 0)
+          fail($sformatf("LOST_COUNT reads %0d during the core reset, after a clearing write", value));
+      end
+    join
+    lost_count_after_release("a core reset with a clearing write", 0, 2);
+    wait_link_up("after the core reset with a clearing write");
+    expect_lost_exact(0, "after the core reset with a clearing write");
+    lose_stats(1, "first lost STATS after the core reset");
+    expect_lost_exact(1, "one lost STATS after the core reset and the clear");
+
+    // clearing write taken on the AXI edge just after rst_n rises, while the synchronizer still holds the core
+    lose_stats(1, "count before the second core reset");
+    rst_n = 1'b0;
+    core_reset_start = cycle;
+    while (cycle - core_reset_start < CORE_RESET_CYCLES || !axi_edge_at(cycle + 3))
+      step();
+    fork
+      axi.write_placed(REG_LOST_COUNT, 32'h0, 4'h1, 0, 0, 0, 12'h000, 4'h0, response, aborted);
+      begin
+        step(2);
+        release_core();
+      end
+    join
+    if (aborted || response != RESP_OKAY)
+      fail("clearing write at the core reset's release failed");
+    if (lost_clears.size() == 0 || lost_clears[lost_clears.size() - 1] != core_release + 1)
+      fail("clearing write not taken on the first core edge after the release of rst_n");
+    wait_link_up("after the core reset with a clearing write at its release");
+    expect_lost_exact(0, "after a clearing write at the core reset's release");
+    lose_stats(1, "lost STATS after the second core reset");
+    expect_lost_exact(1, "one lost STATS after the second core reset");
+    check_error((32'h1 << ERROR_CORE_RESET) | (32'h1 << ERROR_STATS_LOST),
+                (32'h1 << ERROR_CORE_RESET) | (32'h1 << ERROR_STATS_LOST), "clears in core resets");
+    check_lost_due("clears in core resets");
   endtask
 
   // Each link partner's own reset in mid-message, STATS lost in them, and this shard's reset on an idle link
@@ -1634,9 +2012,9 @@
     // reset with an idle link: both links must come back with every credit
     note("core reset with an idle link");
     check_lost_count("before the core reset", 1'b1);
-    reg_write(REG_LOST_COUNT, 32'hFFFF_FFFF);
-    reg_write(REG_LOST_COUNT, 32'h0);
-    check_lost_count("after writes to LOST_COUNT", 1'b1);
+    reg_write(REG_LOST_COUNT, 32'hFFFF_FFFF, 4'hE);
+    reg_write(REG_LOST_COUNT, 32'h0, 4'h2);
+    check_lost_count("after writes to LOST_COUNT without WSTRB bit 0", 1'b1);
     core_reset(CORE_RESET_CYCLES);
     lost_count_after_release("a core reset", 0, 2);
     wait_link_up("after a core reset on an idle link");
@@ -1892,6 +2270,73 @@
       wait_link_drained("stray flit during the AXI reset", 200);
       check_error('0, '0, "event during the AXI reset");
     end
+
+    clear_in_axi_reset();
+  endtask
+
+  // RDATA bit 0 stays clear while ARADDR is at word 0, through a number of core cycles
+  task automatic rdata_bit0_stays_clear(int cycles, string what);
+    bit seen = 1'b0;
+    repeat (cycles) begin
+      step();
+      if (axi_rdata[0] && !seen)
+        fail($sformatf("RDATA bit 0 set %s, with ARADDR %h", what, axi_araddr));
+      seen |= axi_rdata[0];
+    end
+  endtask
+
+  // A clearing write offered during an AXI reset, reads around it, and a write taken just before one
+  task automatic clear_in_axi_reset();
+    logic [31:0] value;
+    logic [1:0] response;
+    bit aborted;
+    bit taken;
+
+    note("clearing write of LOST_COUNT offered during an AXI reset, with ARADDR at word 0");
+    expect_lost_exact(2, "before the AXI reset with a clearing write");
+    fork
+      axi_reset(2 * AXI_RESET_CYCLES);
+      begin
+        step(4);
+        axi.offer_during_reset(REG_LOST_COUNT, 4'hF, REG_ID, 2 * AXI_RESET_CYCLES - 8, taken);
+      end
+      rdata_bit0_stays_clear(2 * AXI_RESET_CYCLES, "during the AXI reset");
+    join
+    if (taken)
+      fail("a channel was taken while the AXI reset held the readies low");
+    if (axi_araddr != REG_ID)
+      fail("ARADDR left word 0 before the reset's release");
+    rdata_bit0_stays_clear(16, "after the AXI reset, before any read");
+    axi.read_held(REG_LOST_COUNT, REG_ID, 8, value, response, aborted);
+    if (aborted || response != RESP_OKAY || value != 2)
+      fail($sformatf("LOST_COUNT read after a clearing write offered in the AXI reset returned %0d, expected 2", value));
+    rdata_bit0_stays_clear(8, "after the read of LOST_COUNT");
+    reg_expect(REG_ID, ID_VALUE, '1, " (ID after the AXI reset)");
+
+    // a clearing write taken before the reset acts clears once, and its response is dropped
+    note("clearing write taken just before an AXI reset");
+    lose_stats(1, "count before the write ahead of the AXI reset");
+    expect_lost_exact(3, "three lost STATS");
+    begin
+      int clears_before = lost_clears.size();
+      fork
+        axi.write_placed(REG_LOST_COUNT, 32'h0, 4'h1, 0, 0, 4, 12'h000, 4'h0, response, aborted);
+        begin
+          while (lost_clears.size() == clears_before)
+            step();
+          #0.1;
+          axi_reset(AXI_RESET_CYCLES);
+        end
+      join
+      if (!aborted)
+        fail("the response of a write taken just before an AXI reset was not dropped");
+    end
+    wait_link_up("after the AXI reset that dropped a clearing write's response");
+    expect_lost_exact(0, "after a clearing write taken just before an AXI reset");
+    lose_stats(1, "lost STATS after the AXI reset");
+    expect_lost_exact(1, "one lost STATS after the write taken before the AXI reset");
+    check_error(32'h1 << ERROR_STATS_LOST, 32'h1 << ERROR_STATS_LOST, "clears around AXI resets");
+    check_lost_due("clears around AXI resets");
   endtask
 
   // CTRL.START against an AXI reset, a core reset or both, at every cycle offset
@@ -2086,6 +2531,7 @@
   task automatic test_phases();
     startup(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
     register_checks();
+    clear_cases();
     crossing_events();
     note("START against each reset at every offset");
     start_sweep();
@@ -2140,6 +2586,7 @@
     void'($value$plusargs("phase=%d", phase));
     void'($value$plusargs("verbose=%d", verbose));
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
+    void'($value$plusargs("monitors_from=%d", monitors_from));
     void'($value$plusargs("stats_delay=%d", upstream.stats_delay));
     phase = phase % 2;
     note($sformatf("test %s, clk_div_en phase %0d", test_name, phase));
diff -ru a/tb/ags_tb_axi_master.sv b/tb/ags_tb_axi_master.sv
--- a/tb/ags_tb_axi_master.sv
+++ b/tb/ags_tb_axi_master.sv
@@ -40,6 +40,8 @@
   bit in_reset = 1'b0;
   bit write_busy = 1'b0;
   bit read_busy = 1'b0;
+  // valids offered through an AXI reset, which the slave must not take
+  bit offer_in_reset = 1'b0;
 
   // last sample of the slave's outputs
   logic [40:0] seen = '0;
@@ -298,9 +300,171 @@
     read_busy = 1'b0;
   endtask
 
+  // A write placed on the AXI edges: each channel after its delay in AXI cycles, the address and
+  // strobes of an idle channel set to other values, and BREADY held low for response_hold AXI
+  // cycles after the write is taken. With writes set to 2 the same write follows at once, offered
+  // in the AXI cycle that starts on the first one's response handshake.
+  task automatic write_placed(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes,
+                              input int address_delay, input int data_delay, input int response_hold,
+                              input logic [11:0] idle_address, input logic [3:0] idle_strobes,
+                              output logic [1:0] response, output bit aborted, input int writes = 1);
+    bit address_done = 1'b0;
+    bit data_done = 1'b0;
+    int done = 0;
+    int held = 0;
+    int step = 0;
+    aborted = 1'b0;
+    response = 2'b11;
+    while (write_busy)
+      @(negedge clk);
+    write_busy = 1'b1;
+    wait_launch();
+    while (done < writes) begin
+      if (!reset_n) begin
+        aborted = 1'b1;
+        break;
+      end
+      awvalid = !address_done && step >= address_delay;
+      awaddr = awvalid ? address : idle_address;
+      wvalid = !data_done && step >= data_delay;
+      wdata = wvalid ? value : ~value;
+      wstrb = wvalid ? strobes : idle_strobes;
+      bready = address_done && data_done && held >= response_hold;
+      if (address_done && data_done)
+        held++;
+      wait_sample();
+      if (!reset_n) begin
+        aborted = 1'b1;
+        break;
+      end
+      if (awvalid && awready)
+        address_done = 1'b1;
+      if (wvalid && wready)
+        data_done = 1'b1;
+      if (bready && bvalid) begin
+        if (done == 0 || bresp != RESP_OKAY)
+          response = bresp;
+        done++;
+        writes_done++;
+        address_done = 1'b0;
+        data_done = 1'b0;
+        held = 0;
+        step = 0;
+      end else begin
+        step++;
+      end
+      if (step > 2000) begin
+        fail($sformatf("placed AXI write to %h not answered after 2000 AXI cycles", address));
+        aborted = 1'b1;
+        break;
+      end
+      wait_launch();
+    end
+    awvalid = 1'b0;
+    awaddr = idle_address;
+    wvalid = 1'b0;
+    wstrb = idle_strobes;
+    bready = 1'b0;
+    write_busy = 1'b0;
+  endtask
+
+  // A read whose response waits hold AXI cycles on RREADY low, with ARADDR at idle_address from the
+  // cycle after the address is taken. RDATA must not move while RVALID waits.
+  task automatic read_held(input logic [11:0] address, input logic [11:0] idle_address, input int hold,
+                           output logic [31:0] value, output logic [1:0] response, output bit aborted);
+    bit address_done = 1'b0;
+    bit first_seen = 1'b0;
+    logic [31:0] first_data = '0;
+    int waited = 0;
+    int step = 0;
+    aborted = 1'b0;
+    value = '0;
+    response = 2'b11;
+    while (read_busy)
+      @(negedge clk);
+    read_busy = 1'b1;
+    wait_launch();
+    forever begin
+      if (!reset_n) begin
+        aborted = 1'b1;
+        break;
+      end
+      arvalid = !address_done;
+      araddr = arvalid ? address : idle_address;
+      rready = address_done && waited >= hold;
+      wait_sample();
+      if (!reset_n) begin
+        aborted = 1'b1;
+        break;
+      end
+      if (arvalid && arready)
+        address_done = 1'b1;
+      if (rvalid && !first_seen) begin
+        first_seen = 1'b1;
+        first_data = rdata;
+      end else if (rvalid && rdata != first_data) begin
+        fail($sformatf("RDATA moved from %h to %h while RVALID waited on RREADY, ARADDR %h", first_data, rdata, araddr));
+      end
+      if (rvalid)
+        waited++;
+      if (rready && rvalid) begin
+        value = rdata;
+        response = rresp;
+        reads_done++;
+        wait_launch();
+        break;
+      end
+      step++;
+      if (step > 2000) begin
+        fail($sformatf("held AXI read of %h not answered after 2000 AXI cycles", address));
+        aborted = 1'b1;
+        break;
+      end
+      wait_launch();
+    end
+    arvalid = 1'b0;
+    araddr = idle_address;
+    rready = 1'b0;
+    read_busy = 1'b0;
+  endtask
+
+  // A write and a read offered while the AXI reset is asserted, for the given number of core cycles;
+  // taken tells whether the slave took any channel
+  task automatic offer_during_reset(input logic [11:0] address, input logic [3:0] strobes,
+                                    input logic [11:0] read_address, input int cycles, output bit taken);
+    taken = 1'b0;
+    while (write_busy || read_busy)
+      @(negedge clk);
+    write_busy = 1'b1;
+    read_busy = 1'b1;
+    offer_in_reset = 1'b1;
+    awvalid = 1'b1;
+    awaddr = address;
+    wvalid = 1'b1;
+    wdata = '0;
+    wstrb = strobes;
+    arvalid = 1'b1;
+    araddr = read_address;
+    bready = 1'b1;
+    rready = 1'b1;
+    repeat (cycles) begin
+      @(negedge clk);
+      if (edge_next && ((awvalid && awready) || (wvalid && wready) || (arvalid && arready)))
+        taken = 1'b1;
+    end
+    awvalid = 1'b0;
+    wvalid = 1'b0;
+    arvalid = 1'b0;
+    bready = 1'b0;
+    rready = 1'b0;
+    offer_in_reset = 1'b0;
+    write_busy = 1'b0;
+    read_busy = 1'b0;
+  endtask
+
   // Abandon everything while the AXI domain is in reset
   always @(negedge clk) begin
-    if (!reset_n) begin
+    if (!reset_n && !offer_in_reset) begin
       awvalid = 1'b0;
       wvalid = 1'b0;
       bready = 1'b0;
diff -ru a/tb/ags_tb_pkg.sv b/tb/ags_tb_pkg.sv
--- a/tb/ags_tb_pkg.sv
+++ b/tb/ags_tb_pkg.sv
@@ -24,7 +24,7 @@
   localparam logic [11:0] REG_BLOCKS_DONE = 12'h024;
   localparam logic [11:0] REG_LOST_COUNT = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h4147_5302;
+  localparam logic [31:0] ID_VALUE = 32'h4147_5303;
   localparam logic [31:0] SCALE_RESET = 32'h3F80_0000;
 
   localparam int STATUS_BUSY = 0;
