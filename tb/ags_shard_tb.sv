// Shard testbench

module ags_shard_tb;
  import ags_tb_pkg::*;
  import ags_tb_case_pkg::*;

  localparam int LANES = 8;
  localparam int N_SCAN = 10;
  localparam int MAX_FLITS = 32768;
  localparam int MAX_OUT_LINES = 9 * 512;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 16;
  localparam int BLOCK_CYCLES_LIMIT = 2048;

  // Clock, phase and resets
  real period_ns = 0.889;
  int phase = 0;
  logic clk = 1'b0;
  logic clk_div_en = 1'b0;
  logic axi_edge_next = 1'b0;
  logic axi_edge_last = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  longint core_reset_start = 0;
  longint core_release = 0;
  longint axi_reset_start = 0;
  longint axi_release = 0;
  bit pass_open = 1'b0;
  longint watchdog_cycles = 70000;
  // Core cycles of the first reset before the outputs are judged. A netlist from an unknown start
  // needs 8: two AXI edges for the AXI registers, as in the four-state reset check.
  int monitors_from = 3;
  string test_name = "basic";
  string case_root = "tests/cases";

  // Ports of the shard
  logic               test_mode = 1'b0;
  logic               scan_en = 1'b0;
  logic [N_SCAN-1:0]  scan_in = '0;
  logic [N_SCAN-1:0]  scan_out;
  logic               ring_in_valid;
  logic               ring_in_head;
  logic [127:0]       ring_in_data;
  logic               ring_in_tx_up;
  logic               ring_in_credit;
  logic               ring_in_rx_up;
  logic               ring_out_valid;
  logic               ring_out_head;
  logic [127:0]       ring_out_data;
  logic               ring_out_tx_up;
  logic               ring_out_credit;
  logic               ring_out_rx_up;
  logic [263:0]       pt_in_data;
  logic [263:0]       pt_out_data;
  logic               load_valid;
  logic [127:0]       load_data;
  logic               load_ready;
  logic               stat_valid;
  logic               stat_ready;
  logic               stat_last;
  logic [63:0]        stat_data;
  logic               axi_awvalid;
  logic               axi_awready;
  logic [11:0]        axi_awaddr;
  logic               axi_wvalid;
  logic               axi_wready;
  logic [31:0]        axi_wdata;
  logic [3:0]         axi_wstrb;
  logic               axi_bvalid;
  logic               axi_bready;
  logic [1:0]         axi_bresp;
  logic               axi_arvalid;
  logic               axi_arready;
  logic [11:0]        axi_araddr;
  logic               axi_rvalid;
  logic               axi_rready;
  logic [31:0]        axi_rdata;
  logic [1:0]         axi_rresp;

  ags_shard dut (
    .clk             (clk),
    .clk_div_en      (clk_div_en),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ring_in_valid   (ring_in_valid),
    .ring_in_head    (ring_in_head),
    .ring_in_data    (ring_in_data),
    .ring_in_tx_up   (ring_in_tx_up),
    .ring_in_credit  (ring_in_credit),
    .ring_in_rx_up   (ring_in_rx_up),
    .ring_out_valid  (ring_out_valid),
    .ring_out_head   (ring_out_head),
    .ring_out_data   (ring_out_data),
    .ring_out_tx_up  (ring_out_tx_up),
    .ring_out_credit (ring_out_credit),
    .ring_out_rx_up  (ring_out_rx_up),
    .pt_in_data      (pt_in_data),
    .pt_out_data     (pt_out_data),
    .load_valid      (load_valid),
    .load_data       (load_data),
    .load_ready      (load_ready),
    .stat_valid      (stat_valid),
    .stat_ready      (stat_ready),
    .stat_last       (stat_last),
    .stat_data       (stat_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  ags_tb_ring_source upstream (
    .clk    (clk),
    .credit (ring_in_credit),
    .rx_up  (ring_in_rx_up),
    .valid  (ring_in_valid),
    .head   (ring_in_head),
    .data   (ring_in_data),
    .tx_up  (ring_in_tx_up)
  );

  ags_tb_ring_sink downstream (
    .clk    (clk),
    .valid  (ring_out_valid),
    .head   (ring_out_head),
    .data   (ring_out_data),
    .tx_up  (ring_out_tx_up),
    .credit (ring_out_credit),
    .rx_up  (ring_out_rx_up)
  );

  ags_tb_load_master loader (
    .clk   (clk),
    .ready (load_ready),
    .valid (load_valid),
    .data  (load_data)
  );

  ags_tb_stat_sink statistics (
    .clk          (clk),
    .core_reset_n (rst_n),
    .valid        (stat_valid),
    .last         (stat_last),
    .data         (stat_data),
    .ready        (stat_ready)
  );

  ags_tb_passthrough passthrough (
    .clk    (clk),
    .pt_in  (pt_in_data),
    .pt_out (pt_out_data)
  );

  ags_tb_axi_master axi (
    .clk       (clk),
    .edge_next (axi_edge_next),
    .edge_last (axi_edge_last),
    .reset_n   (axi_rst_n),
    .awvalid   (axi_awvalid),
    .awaddr    (axi_awaddr),
    .awready   (axi_awready),
    .wvalid    (axi_wvalid),
    .wdata     (axi_wdata),
    .wstrb     (axi_wstrb),
    .wready    (axi_wready),
    .bvalid    (axi_bvalid),
    .bresp     (axi_bresp),
    .bready    (axi_bready),
    .arvalid   (axi_arvalid),
    .araddr    (axi_araddr),
    .arready   (axi_arready),
    .rvalid    (axi_rvalid),
    .rdata     (axi_rdata),
    .rresp     (axi_rresp),
    .rready    (axi_rready)
  );

  // Core clock from the period that the run is given
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // Cycle count and the bench's copy of the axi_clk phase
  always @(posedge clk) begin
    cycle++;
    axi_edge_next <= clk_div_en;
    axi_edge_last <= axi_edge_next;
    if (cycle > watchdog_cycles) begin
      $display("ERROR @%0d: watchdog: the run did not finish within %0d cycles", cycle, watchdog_cycles);
      $display("BENCH FAIL: watchdog in test %s", test_name);
      $finish;
    end
  end

  // clk_div_en is high on every second core cycle, on the phase that the run asks for
  always @(negedge clk)
    clk_div_en = (cycle % 2) == phase;

  // Ports held while the core is in reset, and no unknown control outputs
  int core_reset_cycles = 0;
  always @(negedge clk) begin
    if (!rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (monitors_on) begin
      if (core_reset_cycles >= 2) begin
        if (load_ready)
          fail("load_ready high during the core reset");
        if (stat_valid)
          fail("stat_valid high during the core reset");
        if (ring_in_credit)
          fail("ring_in_credit high during the core reset");
        if (ring_out_valid)
          fail("ring_out_valid high during the core reset");
        if (ring_in_rx_up)
          fail("ring_in_rx_up high during the core reset");
        if (ring_out_tx_up)
          fail("ring_out_tx_up high during the core reset");
      end
      // two synchronizer stages and a boundary register lie between rst_n and every port
      if (rst_n && cycle - core_release <= 2 && (ring_in_rx_up || ring_out_tx_up || load_ready || stat_valid
                                                 || ring_in_credit || ring_out_valid))
        fail($sformatf("a core port left its reset state %0d core edges after the release of rst_n, before the synchronizer could release it",
                       cycle - core_release));
      if (pass_open && load_ready)
        fail("load_ready high while a pass runs");
      if ($isunknown({load_ready, stat_valid, stat_last, ring_in_credit, ring_in_rx_up, ring_out_valid, ring_out_head,
                      ring_out_tx_up, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        fail("unknown value on a control output");
    end
  end


  // LOST_COUNT model
  // Every STATS header that leaves with lost set by this shard's own declaration counts. One that
  // left as an upstream shard sent it (forwarded, or kept whole in its slot) does not.
  localparam int LOST_COUNT_TOP = 65535;
  longint lost_seen[$];
  longint lost_all[$];
  int lost_before_reset = 0;
  longint lost_reset_cycle = -100;
  bit lost_due[logic [24:0]];
  longint lost_cycle[logic [24:0]];
  // AXI edges that took a clearing write of LOST_COUNT
  longint lost_clears[$];

  function automatic bit lost_inherited(logic [24:0] key);
    for (int i = upstream.sent_log.size() - 1; i >= 0; i--) begin
      ring_message message = upstream.sent_log[i];
      if (message.kind() == TYPE_STATS && message.key() == key)
        return message.flits[0][2] && (message.forwarded || (!message.cut && !message.truncated()
                                                             && message.sent == message.flits.size()));
    end
    return 1'b0;
  endfunction

  // Own lost declarations up to a cycle, since the last core reset and since the last clear that
  // has acted. A clear taken on AXI edge E zeroes the count on core edge E+1, which drops the step
  // of the pulse in cycle E-1, so the count after it holds the pulses from cycle E on.
  function automatic int lost_model(longint at);
    int count = 0;
    longint from = -1;
    foreach (lost_clears[i])
      if (lost_clears[i] <= at + 1)
        from = lost_clears[i];
    foreach (lost_seen[i])
      if (lost_seen[i] <= at && lost_seen[i] >= from)
        count++;
    return count > LOST_COUNT_TOP ? LOST_COUNT_TOP : count;
  endfunction

  always @(negedge clk) begin
    flit_t flit;
    flit = {ring_out_head, ring_out_data};
    if (!rst_n) begin
      if (lost_seen.size() > 0)
        lost_before_reset = lost_seen.size();
      lost_seen.delete();
      lost_reset_cycle = cycle;
    end
    if (monitors_on && ring_out_valid && ring_out_head && flit_type(flit) == TYPE_STATS && flit[2]
        && !lost_inherited(flit_key(flit))) begin
      lost_seen.push_back(cycle);
      lost_all.push_back(cycle);
      lost_cycle[flit_key(flit)] = cycle;
      lost_due.delete(flit_key(flit));
      if (verbose > 0)
        note($sformatf("STATS %s leaves lost by this shard's declaration, LOST_COUNT %0d from now", key_text(flit_key(flit)),
                       lost_seen.size()));
    end
  end

  // Writes that clear ERROR.STATS_LOST, seen on the AXI port
  longint error_clear_cycle = 0;
  bit write_address_seen = 1'b0;
  bit write_data_seen = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobes = '0;

  always @(negedge clk) begin
    if (!axi_rst_n) begin
      write_address_seen = 1'b0;
      write_data_seen = 1'b0;
      // events before the release and in the first cycles after it are not recorded
      error_clear_cycle = cycle + 4;
    end else if (axi_edge_next) begin
      if (axi_awvalid && axi_awready) begin
        write_address_seen = 1'b1;
        write_address = axi_awaddr;
      end
      if (axi_wvalid && axi_wready) begin
        write_data_seen = 1'b1;
        write_data = axi_wdata;
        write_strobes = axi_wstrb;
      end
      if (write_address_seen && write_data_seen) begin
        if (write_address == REG_ERROR && write_strobes[0] && write_data[ERROR_STATS_LOST])
          error_clear_cycle = cycle;
        if (write_address[11:2] == REG_LOST_COUNT[11:2] && write_strobes[0])
          lost_clears.push_back(cycle + 1);
        write_address_seen = 1'b0;
        write_data_seen = 1'b0;
      end
    end
  end

  // Each read of LOST_COUNT equals the model of one of the three cycles before the AXI edge that
  // takes it, and each read of ERROR shows STATS_LOST exactly when an own declaration has left
  // since the last clear. Events close to a clear of ERROR or to the read are not judged.
  longint lost_read_cycle = -1;
  longint error_read_cycle = -1;
  int lost_reads_checked = 0;
  int error_reads_checked = 0;

  function automatic void check_lost_read(logic [31:0] value, logic [1:0] response, longint at);
    int low = lost_model(at - 3);
    int middle = lost_model(at - 2);
    int high = lost_model(at - 1);
    lost_reads_checked++;
    if (response != RESP_OKAY)
      fail($sformatf("read of LOST_COUNT answered %0d", response));
    if (at - lost_reset_cycle <= 3) begin
      if (value != 0 && (value < low || value > (high > lost_before_reset ? high : lost_before_reset)))
        fail($sformatf("LOST_COUNT reads %0d at a core reset, expected 0 or %0d to %0d", value, low, lost_before_reset));
    end else if (value != low && value != middle && value != high) begin
      fail($sformatf("LOST_COUNT reads %0d (%h), expected %0d%s", value, value, high,
                     low == high && middle == high ? "" : $sformatf(" or %0d or %0d", middle, low)));
    end
  endfunction

  function automatic void check_error_read(logic [31:0] value, longint at);
    int sure = 0;
    int near = 0;
    foreach (lost_all[i]) begin
      if ((lost_all[i] > error_clear_cycle - 6 && lost_all[i] <= error_clear_cycle + 2) || lost_all[i] > at - 6)
        near++;
      else if (lost_all[i] > error_clear_cycle + 2)
        sure++;
    end
    if (near > 0)
      return;
    error_reads_checked++;
    if (value[ERROR_STATS_LOST] != (sure > 0))
      fail($sformatf("ERROR.STATS_LOST reads %0d after %0d own lost STATS since it was last cleared", value[ERROR_STATS_LOST], sure));
  endfunction

  always @(negedge clk) begin
    if (!axi_rst_n) begin
      lost_read_cycle = -1;
      error_read_cycle = -1;
    end else if (axi_edge_next && monitors_on) begin
      if (axi_rvalid && axi_rready) begin
        if (lost_read_cycle >= 0)
          check_lost_read(axi_rdata, axi_rresp, lost_read_cycle);
        if (error_read_cycle >= 0)
          check_error_read(axi_rdata, error_read_cycle);
        lost_read_cycle = -1;
        error_read_cycle = -1;
      end
      if (axi_arvalid && axi_arready) begin
        if (axi_araddr == REG_LOST_COUNT)
          lost_read_cycle = cycle;
        if (axi_araddr == REG_ERROR)
          error_read_cycle = cycle;
      end
    end
  end

  // Helpers

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobes = 4'hF,
                           logic [1:0] wanted = RESP_OKAY);
    logic [1:0] response;
    bit aborted;
    axi.write(address, value, strobes, response, aborted);
    if (aborted)
      fail($sformatf("AXI write of %h to %h aborted", value, address));
    else if (response != wanted)
      fail($sformatf("AXI write to %h answered %0d, expected %0d", address, response, wanted));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value, input logic [1:0] wanted = RESP_OKAY);
    logic [1:0] response;
    bit aborted;
    axi.read(address, value, response, aborted);
    if (aborted)
      fail($sformatf("AXI read of %h aborted", address));
    else if (response != wanted)
      fail($sformatf("AXI read of %h answered %0d, expected %0d", address, response, wanted));
    else if (response == RESP_SLVERR && value != 0)
      fail($sformatf("AXI read of unlisted address %h returned %h, not zero", address, value));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] wanted, logic [31:0] mask = '1, string what = "");
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (wanted & mask))
      fail($sformatf("register %h%s reads %h, expected %h under mask %h", address, what, value, wanted, mask));
  endtask

  // Case data
  logic [31:0] file_params[0:7];
  logic [127:0] file_local[0:LOAD_BEATS-1];
  logic [131:0] file_flits[0:MAX_FLITS-1];
  logic [131:0] file_out[0:MAX_OUT_LINES-1];
  logic [63:0] file_stats[0:STAT_BEATS-1];

  function automatic shard_case read_case(string name);
    shard_case found = new();
    string folder = {case_root, "/", name, "/"};
    found.name = name;
    foreach (file_params[i])
      file_params[i] = '0;
    $readmemh({folder, "params.hex"}, file_params);
    $readmemh({folder, "local.hex"}, file_local);
    $readmemh({folder, "in_flits.hex"}, file_flits);
    $readmemh({folder, "out_stats.hex"}, file_out);
    $readmemh({folder, "stats.hex"}, file_stats);
    found.scale = file_params[0];
    found.own_id = file_params[1];
    found.block_count = file_params[2];
    found.flit_count = file_params[3];
    found.stats_count = file_params[4];
    found.lanes = file_params[5];
    if (found.lanes != LANES)
      fail($sformatf("case %s is for %0d lanes, the shard's default is %0d", name, found.lanes, LANES));
    if (found.flit_count <= 0 || found.flit_count > MAX_FLITS)
      fail($sformatf("case %s: %0d upstream flits does not fit the bench", name, found.flit_count));
    for (int i = 0; i < LOAD_BEATS; i++)
      found.local_beats.push_back(file_local[i]);
    for (int i = 0; i < found.flit_count && i < MAX_FLITS; i++)
      found.flits.push_back(file_flits[i][128:0]);
    for (int m = 0; m < found.stats_count && 9 * m + 8 < MAX_OUT_LINES; m++) begin
      ring_message message = new();
      message.flits.push_back({1'b1, file_out[9 * m][127:0]});
      for (int k = 1; k <= STATS_FLITS; k++)
        message.flits.push_back({1'b0, file_out[9 * m + k][127:0]});
      found.out_stats.push_back(message);
    end
    for (int i = 0; i < STAT_BEATS; i++)
      found.stat_beats.push_back(file_stats[i]);
    found.parse();
    found.analyse();
    note($sformatf("case %s: %0d flits in %0d messages (%0d BLOCK), %0d STATS out, BLOCK_COUNT %0d, SCALE %h, OWN_ID %0d",
                   name, found.flit_count, found.messages.size(), found.block_messages, found.stats_count,
                   found.block_count, found.scale, found.own_id));
    return found;
  endfunction

  // Shard set-up

  task automatic configure(shard_case item, int block_count = -1);
    int count = block_count < 0 ? item.block_count : block_count;
    reg_write(REG_OWN_ID, item.own_id);
    reg_write(REG_SCALE, item.scale);
    reg_write(REG_BLOCK_COUNT, count);
    reg_expect(REG_OWN_ID, item.own_id, 32'hFF, " (OWN_ID)");
    reg_expect(REG_SCALE, item.scale, '1, " (SCALE)");
    reg_expect(REG_BLOCK_COUNT, count, 32'hFFFF, " (BLOCK_COUNT)");
  endtask

  task automatic load_rows(logic [127:0] beats[$], int gap_percent = 0);
    int taken_before = loader.beats_taken;
    longint start = cycle;
    loader.gap_percent = gap_percent;
    foreach (beats[i])
      loader.push(beats[i]);
    while (loader.beats_taken - taken_before < beats.size()) begin
      step();
      if (cycle - start > 20 * beats.size() + 2000) begin
        fail($sformatf("load stalled after %0d of %0d beats", loader.beats_taken - taken_before, beats.size()));
        loader.flush();
        break;
      end
    end
    loader.gap_percent = 0;
    step(4);
  endtask

  // Wait until the link partners see each other and the upstream side holds every credit
  task automatic wait_link_up(string what);
    longint start = cycle;
    while (!(ring_in_rx_up && ring_out_tx_up && upstream.credits == FIFO_DEPTH && downstream.owed == 0)) begin
      step();
      if (cycle - start > 200) begin
        fail($sformatf("%s: link not up with full credits after 200 cycles (upstream credits %0d, rx_up %0d, tx_up %0d)",
                       what, upstream.credits, ring_in_rx_up, ring_out_tx_up));
        return;
      end
    end
    step(20);
    if (upstream.credits != FIFO_DEPTH)
      fail($sformatf("%s: upstream holds %0d credits on an idle link, expected %0d", what, upstream.credits, FIFO_DEPTH));
  endtask

  task automatic startup(int core_cycles, int axi_cycles);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    upstream.enter_reset();
    downstream.in_reset = 1'b1;
    fork
      begin
        step(axi_cycles);
        axi_rst_n = 1'b1;
        axi_release = cycle;
      end
      begin
        step(core_cycles);
        rst_n = 1'b1;
        core_release = cycle;
        upstream.leave_reset();
        downstream.leave_reset();
      end
      begin
        step(monitors_from);
        monitors_on = 1'b1;
      end
    join
    note($sformatf("resets released: core after %0d cycles, AXI after %0d, clk_div_en phase %0d", core_cycles, axi_cycles, phase));
    wait_link_up("start");
    reg_expect(REG_STATUS, 32'h0000_000E, 32'h1F, " (STATUS after reset)");
  endtask

  // Pass checks

  logic [31:0] pass_extra_must = '0;
  logic [31:0] pass_extra_may = '0;
  int pass_expected_cuts = 0;
  int pass_expected_blocks = 0;
  int passes_before = 0;
  int stats_sent_before = 0;
  int pass_first_message = 0;

  task automatic start_pass(shard_case item);
    ring_message copies[$];
    begin_pass(item);
    item.copy_messages(copies);
    foreach (copies[i])
      upstream.push(copies[i]);
  endtask

  // Expectations, START, and a check that the pass runs
  task automatic begin_pass(shard_case item);
    logic [1:0] response;
    bit aborted;
    logic [31:0] status;

    scoreboard_clear();
    pass_first_message = upstream.sent_log.size();
    foreach (item.out_stats[i])
      expect_stats(item.out_stats[i].copy());
    statistics.expect_pass(item.stat_beats);
    passes_before = statistics.passes_done;
    pass_extra_must = '0;
    pass_extra_may = '0;
    reg_read(REG_CUT_COUNT, status);
    pass_expected_cuts = status[15:0] + item.cut_count;
    pass_expected_blocks = item.block_count;

    axi.write(REG_CTRL, 32'h1, 4'hF, response, aborted);
    if (aborted || response != RESP_OKAY)
      fail("CTRL.START write failed");
    step(2);
    pass_open = 1'b1;
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUSY])
      fail($sformatf("STATUS.BUSY low after CTRL.START (STATUS %h)", status));
    if (status[STATUS_LOAD_READY])
      fail("STATUS.LOAD_READY high during a pass");
    note($sformatf("pass of case %s started", item.name));
  endtask

  // A computed block whose incoming STATS never arrives leaves with lost set and P7 as payload
  function automatic void expect_lost(shard_case item, logic [24:0] key);
    ring_message incoming = item.incoming_stats(key);
    if (!expected_stats.exists(key)) begin
      fail($sformatf("no merged STATS expected for %s", key_text(key)));
      return;
    end
    expected_stats[key][0].flits[0][2] = 1'b1;
    if (!(key inside {item.computed_keys})) begin
      for (int k = 1; k <= STATS_FLITS; k++)
        expected_stats[key][0].flits[k] = payload_flit({32'h0, 32'hFF80_0000, 32'h0, 32'hFF80_0000});
    end else if (!stats_empty(incoming)) begin
      lost_header_only[key] = 1'b1;
    end
    pass_extra_must[ERROR_STATS_LOST] = 1'b1;
    lost_due[key] = 1'b1;
  endfunction

  task automatic wait_pass_end(string what, int limit);
    longint start = cycle;
    while (statistics.passes_done == passes_before) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: statistics not returned after %0d cycles (%0d beats of the pass)", what, limit, statistics.pass_beats));
        return;
      end
    end
    pass_open = 1'b0;
  endtask

  task automatic wait_link_drained(string what, int limit);
    longint start = cycle;
    while (!(upstream.idle() && downstream.done())) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: link traffic not finished after %0d cycles (%0d messages left upstream)", what, limit, upstream.pending.size()));
        report_left();
        return;
      end
    end
    step(30);
    if (!downstream.done()) begin
      fail($sformatf("%s: unexpected traffic after the expected messages", what));
      report_left();
    end
  endtask

  task automatic check_error(logic [31:0] must, logic [31:0] may, string what);
    logic [31:0] value;
    logic [31:0] lost_value;
    reg_read(REG_ERROR, value);
    if ((value & must) != must || (value & ~may & 32'h7F) != 0)
      fail($sformatf("%s: ERROR reads %h, expected the bits %h and no others than %h", what, value, must, may));
    if (value[31:7] != 0)
      fail($sformatf("%s: ERROR reads %h with bits above 6", what, value));
    reg_write(REG_ERROR, value);
    reg_expect(REG_ERROR, 32'h0, '1, " (ERROR after clearing)");
    reg_read(REG_LOST_COUNT, lost_value);
  endtask

  // LOST_COUNT against the model, on a quiet link
  task automatic check_lost_count(string what, bit nonzero = 1'b0);
    logic [31:0] value;
    reg_read(REG_LOST_COUNT, value);
    if (value != lost_model(cycle))
      fail($sformatf("%s: LOST_COUNT reads %0d, expected %0d", what, value, lost_model(cycle)));
    if (nonzero && value == 0)
      fail($sformatf("%s: LOST_COUNT is 0, so the reset below would clear nothing", what));
  endtask

  // A read of LOST_COUNT offered in the first AXI cycle after a reset's release
  task automatic lost_count_after_release(string what, int wanted, int edges_allowed);
    logic [31:0] value;
    longint edges_before = axi.edges;
    reg_read(REG_LOST_COUNT, value);
    note($sformatf("LOST_COUNT read after %s taken %0d AXI edges after the release: %0d", what, axi.ar_edge - edges_before,
                   value));
    if (axi.ar_edge - edges_before > edges_allowed)
      fail($sformatf("read of LOST_COUNT after %s taken %0d AXI edges after the release, more than %0d", what,
                     axi.ar_edge - edges_before, edges_allowed));
    if (value != wanted)
      fail($sformatf("LOST_COUNT reads %0d in the first AXI cycle after %s, expected %0d", value, what, wanted));
  endtask

  // Every STATS that the bench expects lost by this shard's own declaration was counted
  function automatic void check_lost_due(string what);
    foreach (lost_due[key])
      fail($sformatf("%s: lost STATS %s never left as this shard's own declaration", what, key_text(key)));
    lost_due.delete();
  endfunction

  // Reads of LOST_COUNT in the background, while lost STATS leave
  bit lost_reader_on = 1'b0;
  bit lost_reader_done = 1'b1;
  int lost_reader_reads = 0;
  int lost_reader_changes = 0;

  task automatic start_lost_reader();
    lost_reader_on = 1'b1;
    lost_reader_reads = 0;
    lost_reader_changes = 0;
    fork
      lost_count_reader();
    join_none
  endtask

  task automatic lost_count_reader();
    logic [31:0] value;
    logic [31:0] last;
    logic [1:0] response;
    bit aborted;
    bit first = 1'b1;
    lost_reader_done = 1'b0;
    while (lost_reader_on) begin
      axi.read(REG_LOST_COUNT, value, response, aborted);
      if (!aborted) begin
        lost_reader_reads++;
        if (!first && value != last)
          lost_reader_changes++;
        first = 1'b0;
        last = value;
      end
      step(4);
    end
    lost_reader_done = 1'b1;
  endtask

  task automatic stop_lost_reader(string what);
    lost_reader_on = 1'b0;
    while (!lost_reader_done)
      step();
    note($sformatf("%s: %0d reads of LOST_COUNT in the traffic, %0d of them after a step", what, lost_reader_reads,
                   lost_reader_changes));
    if (lost_reader_changes == 0)
      fail($sformatf("%s: LOST_COUNT never stepped while it was read in the traffic", what));
  endtask

  // Forwarded BLOCKs whose STATS this shard declares lost in one short upstream reset, all in the
  // same cycle when both slots wait
  task automatic lost_in_partner_reset(shard_case item, int src, int blocks, string what);
    ring_message block;
    ring_message lost;
    for (int b = 0; b < blocks; b++) begin
      block = item.messages[0].copy();
      block.flits[0] = header_flit(TYPE_BLOCK, src + b, 0, 1);
      upstream.push(block);
    end
    while (!upstream.idle())
      step();
    step(5);
    for (int b = 0; b < blocks; b++) begin
      lost = new();
      lost.flits.push_back(header_flit(TYPE_STATS, src + b, 0, 1, 1));
      for (int k = 0; k < STATS_FLITS; k++)
        lost.flits.push_back(payload_flit({32'h0, 32'hFF80_0000, 32'h0, 32'hFF80_0000}));
      expect_stats(lost);
      lost_due[lost.key()] = 1'b1;
    end
    upstream.reset_for(2);
    wait_link_drained(what, 3000);
    check_error(32'h1 << ERROR_STATS_LOST, 32'h1 << ERROR_STATS_LOST, what);
    check_lost_due(what);
  endtask

  task automatic finish_pass(shard_case item, string what, int blocks = -1, int limit = 0);
    if (limit == 0)
      limit = 4000 + 3000 * (item.block_messages + 2);
    wait_pass_end(what, limit);
    wait_link_drained(what, limit);
    step(10);
    reg_expect(REG_STATUS, 32'h0000_000E, 32'h1F, {" (STATUS after ", what, ")"});
    reg_expect(REG_BLOCKS_DONE, blocks < 0 ? pass_expected_blocks : blocks, 32'hFFFF, " (BLOCKS_DONE)");
    reg_expect(REG_CUT_COUNT, pass_expected_cuts, 32'hFFFF, " (CUT_COUNT)");
    check_error(item.must_error | pass_extra_must, item.may_error | pass_extra_may | pass_extra_must, what);
    check_lost_due(what);
    note($sformatf("%s: pass finished, %0d merged and %0d forwarded messages checked", what, merged_received, forwarded_received));
  endtask

  // Steady-state cycles between the merged STATS of successive blocks
  function automatic int block_cycles();
    int count = merged_cycles.size();
    if (count < 4) begin
      fail($sformatf("only %0d merged STATS, too few to measure block_cycles", count));
      return 0;
    end
    return int'((merged_cycles[count - 1] - merged_cycles[1] + count - 3) / (count - 2));
  endfunction

  function automatic void report_block_cycles(string what);
    int value = block_cycles();
    longint widest = 0;
    for (int i = 2; i < merged_cycles.size(); i++)
      if (merged_cycles[i] - merged_cycles[i - 1] > widest)
        widest = merged_cycles[i] - merged_cycles[i - 1];
    note($sformatf("%s: %0d cycles a block in steady state, widest gap %0d", what, value, widest));
    $display("FIGURE block_cycles %0d", value);
    if (value > BLOCK_CYCLES_LIMIT)
      fail($sformatf("%s: %0d cycles a block, more than %0d", what, value, BLOCK_CYCLES_LIMIT));
  endfunction

  // The first two BLOCKs find both buffers free, so they cross the link at one flit per cycle
  function automatic void check_link_rate();
    int blocks = 0;
    foreach (upstream.sent_log[i]) begin
      ring_message message = upstream.sent_log[i];
      if (message.kind() == TYPE_BLOCK && blocks < 2) begin
        longint span = message.end_cycle - message.start_cycle + 1;
        blocks++;
        note($sformatf("BLOCK %0d crossed the link in %0d cycles", blocks - 1, span));
        if (span > 1 + BLOCK_FLITS + 8)
          fail($sformatf("BLOCK %0d took %0d cycles on the link, not one flit per cycle", blocks - 1, span));
      end
    end
  endfunction

  // Messages made by the bench

  function automatic ring_message stats_message(int src, int half, int seq, int lost = 0);
    ring_message message = new();
    message.flits.push_back(header_flit(TYPE_STATS, src, half, seq, lost));
    for (int k = 0; k < STATS_FLITS; k++)
      message.flits.push_back(payload_flit({$urandom, $urandom, $urandom, $urandom}));
    return message;
  endfunction

  // A STATS that no pass owns, forwarded unchanged
  task automatic send_forwarded(ring_message message);
    expect_stats(message.copy());
    upstream.push(message);
  endtask

  // Events that cross from the core to the AXI domain and back, at this run's phase
  task automatic crossing_events();
    ring_message message;
    logic [31:0] value;
    logic [127:0] beats[$];
    int cuts;

    note("crossing events");
    reg_read(REG_CUT_COUNT, value);
    cuts = value[15:0];

    // stray payload flit
    message = new();
    message.flits.push_back(payload_flit(128'h1234));
    upstream.push(message);
    wait_link_drained("stray flit", 400);
    check_error(32'h1 << ERROR_UNEXPECTED, 32'h1 << ERROR_UNEXPECTED, "stray flit");

    // header inside a payload
    message = stats_message(200, 0, 1);
    message.flits = message.flits[0:3];
    send_forwarded(message);
    send_forwarded(stats_message(200, 1, 2));
    wait_link_drained("cut message", 400);
    reg_expect(REG_CUT_COUNT, cuts + 1, 32'hFFFF, " (CUT_COUNT after one cut)");
    check_error(32'h1 << ERROR_CUT_MESSAGE, 32'h1 << ERROR_CUT_MESSAGE, "cut message");

    // STATS cut by a CUT header, which ends it and is used up
    message = stats_message(203, 0, 7);
    message.flits = message.flits[0:2];
    send_forwarded(message);
    message = new();
    message.flits.push_back(header_flit(TYPE_CUT, 0, 0, 0));
    upstream.push(message);
    send_forwarded(stats_message(203, 1, 8));
    wait_link_drained("CUT inside a payload", 400);
    reg_expect(REG_CUT_COUNT, cuts + 2, 32'hFFFF, " (CUT_COUNT after a CUT inside a payload)");
    check_error(32'h1 << ERROR_CUT_MESSAGE, 32'h1 << ERROR_CUT_MESSAGE, "CUT inside a payload");
    cuts++;

    // header of the unexpected type 3, ended by the next header
    message = new();
    message.flits.push_back(header_flit(3, 201, 0, 3));
    message.flits.push_back(payload_flit(128'h33));
    upstream.push(message);
    send_forwarded(stats_message(201, 0, 4));
    wait_link_drained("unexpected type", 400);
    reg_expect(REG_CUT_COUNT, cuts + 1, 32'hFFFF, " (CUT_COUNT after a header of unexpected type)");
    check_error(32'h1 << ERROR_UNEXPECTED, 32'h1 << ERROR_UNEXPECTED, "unexpected type");

    // CUT header between messages, forwarded unchanged
    message = new();
    message.flits.push_back(header_flit(TYPE_CUT, 202, 1, 5));
    upstream.push(message);
    send_forwarded(stats_message(202, 0, 6));
    wait_link_drained("CUT between messages", 400);
    reg_expect(REG_CUT_COUNT, cuts + 1, 32'hFFFF, " (CUT_COUNT after a CUT header between messages)");
    check_error('0, '0, "CUT between messages");

    // nonfinite local value, and LOAD_COUNT part way through a load
    for (int i = 0; i < 500; i++)
      beats.push_back({$urandom, $urandom, $urandom, $urandom} & {8{16'h3FFF}});
    load_rows(beats);
    reg_expect(REG_LOAD_COUNT, 500, 32'h3FF, " (LOAD_COUNT after 500 beats)");
    check_error('0, '0, "finite load");
    beats.delete();
    beats.push_back(128'h7F80_0000);
    load_rows(beats);
    reg_expect(REG_LOAD_COUNT, 501, 32'h3FF, " (LOAD_COUNT after 501 beats)");
    check_error(32'h1 << ERROR_NONFINITE_LOCAL, 32'h1 << ERROR_NONFINITE_LOCAL, "nonfinite local value");
    beats.delete();
    for (int i = 501; i < LOAD_BEATS; i++)
      beats.push_back('0);
    load_rows(beats);
    reg_expect(REG_LOAD_COUNT, 0, 32'h3FF, " (LOAD_COUNT after 1024 beats)");
    check_error('0, '0, "finite load");
  endtask

  // Registers, strobes, responses and the same-cycle rule
  task automatic register_checks();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_aborted;
    bit read_aborted;
    logic [11:0] unlisted[4] = '{12'h02C, 12'h030, 12'h100, 12'hFFC};

    note("register checks");
    reg_expect(REG_ID, ID_VALUE, '1, " (ID)");
    reg_expect(REG_CTRL, 0, '1, " (CTRL)");
    reg_expect(REG_OWN_ID, 0, '1, " (OWN_ID reset)");
    reg_expect(REG_SCALE, SCALE_RESET, '1, " (SCALE reset)");
    reg_expect(REG_BLOCK_COUNT, 0, '1, " (BLOCK_COUNT reset)");
    reg_expect(REG_LOAD_COUNT, 0, '1, " (LOAD_COUNT reset)");
    reg_expect(REG_ERROR, 0, '1, " (ERROR reset)");
    reg_expect(REG_CUT_COUNT, 0, '1, " (CUT_COUNT reset)");
    reg_expect(REG_BLOCKS_DONE, 0, '1, " (BLOCKS_DONE reset)");
    reg_expect(REG_LOST_COUNT, 0, '1, " (LOST_COUNT reset)");

    // unlisted addresses
    foreach (unlisted[i]) begin
      reg_read(unlisted[i], value, RESP_SLVERR);
      reg_write(unlisted[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    reg_expect(REG_OWN_ID, 0, '1, " (OWN_ID after writes to unlisted addresses)");

    // read-only registers keep their values
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, '1, " (ID after a write)");
    reg_write(REG_LOAD_COUNT, 32'h3FF);
    reg_expect(REG_LOAD_COUNT, 0, '1, " (LOAD_COUNT after a write)");
    reg_write(REG_LOST_COUNT, 32'hFFFF_FFFF);
    reg_expect(REG_LOST_COUNT, 0, '1, " (LOST_COUNT after a write)");
    reg_write(REG_STATUS, 32'h1F);
    reg_expect(REG_STATUS, 32'h0E, 32'h1F, " (STATUS after a write)");

    // byte strobes
    reg_write(REG_SCALE, 32'h1234_5678, 4'b0101);
    reg_expect(REG_SCALE, 32'h3F34_0078, '1, " (SCALE after strobes 0101)");
    reg_write(REG_SCALE, 32'hAABB_CCDD, 4'b1010);
    reg_expect(REG_SCALE, 32'hAA34_CC78, '1, " (SCALE after strobes 1010)");
    reg_write(REG_BLOCK_COUNT, 32'hFFFF_FFFF, 4'b0010);
    reg_expect(REG_BLOCK_COUNT, 32'h0000_FF00, '1, " (BLOCK_COUNT after strobe 0010)");
    reg_write(REG_OWN_ID, 32'hFFFF_FFA5, 4'b1110);
    reg_expect(REG_OWN_ID, 32'h0, '1, " (OWN_ID after strobes without byte 0)");
    reg_write(REG_OWN_ID, 32'hFFFF_FFA5, 4'b0001);
    reg_expect(REG_OWN_ID, 32'hA5, '1, " (OWN_ID)");

    // a read and a write of one register in the same AXI cycle
    fork
      axi.write(REG_SCALE, 32'h4040_0000, 4'hF, write_response, write_aborted);
      axi.read(REG_SCALE, read_value, read_response, read_aborted);
    join
    if (write_aborted || read_aborted || write_response != RESP_OKAY || read_response != RESP_OKAY)
      fail("concurrent read and write of SCALE failed");
    if (axi.ar_edge == axi.aw_edge && axi.ar_edge == axi.w_edge) begin
      if (read_value != 32'hAA34_CC78)
        fail($sformatf("read of SCALE taken with its write returned %h, not the old value", read_value));
    end else begin
      fail($sformatf("read and write presented together were taken on different AXI edges (%0d, %0d, %0d)",
                     axi.ar_edge, axi.aw_edge, axi.w_edge));
    end
    reg_expect(REG_SCALE, 32'h4040_0000, '1, " (SCALE after the concurrent write)");

    // write address and data on different edges, either first
    axi.write(REG_BLOCK_COUNT, 32'h1234, 4'hF, write_response, write_aborted, 0, 3);
    if (write_aborted || write_response != RESP_OKAY)
      fail("write with data after address failed");
    reg_expect(REG_BLOCK_COUNT, 32'h1234, '1, " (BLOCK_COUNT)");
    axi.write(REG_BLOCK_COUNT, 32'h4321, 4'hF, write_response, write_aborted, 4, 0);
    if (write_aborted || write_response != RESP_OKAY)
      fail("write with address after data failed");
    reg_expect(REG_BLOCK_COUNT, 32'h4321, '1, " (BLOCK_COUNT)");

    // two writes with their data ahead of their addresses
    begin
      logic [11:0] addresses[2] = '{REG_SCALE, REG_OWN_ID};
      logic [31:0] values[2] = '{32'h40A0_0000, 32'h0000_003C};
      logic [1:0] responses[2];
      axi.write_data_ahead(addresses, values, 4, responses, write_aborted);
      if (write_aborted || responses[0] != RESP_OKAY || responses[1] != RESP_OKAY)
        fail("two writes with their data ahead of their addresses failed");
      reg_expect(REG_SCALE, 32'h40A0_0000, '1, " (SCALE, written with its data ahead)");
      reg_expect(REG_OWN_ID, 32'h3C, '1, " (OWN_ID, written with its data ahead)");
    end

    // ERROR is write-one-to-clear and CTRL reads as zero
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR, 0, '1, " (ERROR)");
    reg_write(REG_OWN_ID, 0);
    reg_write(REG_SCALE, SCALE_RESET);
    reg_write(REG_BLOCK_COUNT, 0);
  endtask

  // Background AXI traffic that changes nothing
  bit traffic_on = 1'b0;
  int traffic_done = 0;
  int traffic_aborted = 0;

  task automatic axi_traffic(logic [31:0] block_count);
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    while (traffic_on) begin
      axi.read(REG_ID, value, response, aborted);
      if (aborted)
        traffic_aborted++;
      else if (response != RESP_OKAY || value != ID_VALUE)
        fail($sformatf("background read of ID returned %h, response %0d", value, response));
      else
        traffic_done++;
      axi.write(REG_BLOCK_COUNT, block_count, 4'hF, response, aborted);
      if (aborted)
        traffic_aborted++;
      else if (response != RESP_OKAY)
        fail("background write of BLOCK_COUNT failed");
      else
        traffic_done++;
      axi.read(REG_STATUS, value, response, aborted);
      if (aborted)
        traffic_aborted++;
      else if (response != RESP_OKAY)
        fail("background read of STATUS failed");
      else
        traffic_done++;
    end
  endtask

  // Resets driven by the bench

  task automatic core_reset(int length);
    rst_n = 1'b0;
    core_reset_start = cycle;
    step(length);
    rst_n = 1'b1;
    core_release = cycle;
  endtask

  task automatic axi_reset(int length);
    axi_rst_n = 1'b0;
    axi_reset_start = cycle;
    step(length);
    axi_rst_n = 1'b1;
    axi_release = cycle;
  endtask

  // The shard's own reset ends its pass and every message in it
  task automatic forget_shard_state();
    step(3);
    downstream.flush();
    statistics.forget_pass();
    pass_open = 1'b0;
  endtask

  // Wait until the upstream partner is inside a BLOCK message of this pass
  task automatic wait_inside_block(int block, int flits);
    longint start = cycle;
    int seen;
    forever begin
      seen = 0;
      for (int i = pass_first_message; i < upstream.sent_log.size(); i++)
        if (upstream.sent_log[i].kind() == TYPE_BLOCK) begin
          if (seen == block && upstream.sent_log[i].sent >= flits)
            return;
          seen++;
        end
      step();
      if (cycle - start > 20000) begin
        fail($sformatf("BLOCK %0d never reached flit %0d", block, flits));
        return;
      end
    end
  endtask


  task automatic release_core();
    rst_n = 1'b1;
    core_release = cycle;
  endtask

  // Beats of a pass that computed no block
  function automatic void empty_pass_beats(ref logic [63:0] beats[$]);
    beats.delete();
    for (int row = 0; row < 32; row++) begin
      beats.push_back({32'h0, 32'hFF80_0000});
      beats.push_back(64'(row) << 40);
    end
  endfunction

  task automatic wait_merged(int count, int limit);
    longint start = cycle;
    while (merged_received < count) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("merged STATS %0d not seen after %0d cycles", count, limit));
        return;
      end
    end
  endtask

  // LOST_COUNT clears

  // A lost-STATS pulse on demand: a forwarded BLOCK holds a slot, and a reset of the upstream
  // partner two cycles long declares its STATS lost. The lost header leaves a fixed number of
  // core cycles after the reset starts, which the first use in a run measures, so that later
  // resets can be placed for a pulse in a chosen core cycle.
  int lost_latency = -1;
  int lost_blocks = 0;
  logic [24:0] lost_waiting[$];

  task automatic block_for_lost(string what);
    ring_message block = new();
    ring_message lost = new();
    longint start = cycle;
    lost_blocks++;
    block.flits.push_back(header_flit(TYPE_BLOCK, 236, lost_blocks % 2, lost_blocks));
    for (int k = 0; k < BLOCK_FLITS; k++)
      block.flits.push_back(payload_flit({$urandom, $urandom, $urandom, $urandom}));
    lost.flits.push_back(header_flit(TYPE_STATS, 236, lost_blocks % 2, lost_blocks, 1));
    for (int k = 0; k < STATS_FLITS; k++)
      lost.flits.push_back(payload_flit({32'h0, 32'hFF80_0000, 32'h0, 32'hFF80_0000}));
    upstream.push(block);
    while (!block_received.exists(block.key())) begin
      step();
      if (cycle - start > 3000) begin
        fail($sformatf("%s: forwarded BLOCK %s not out after 3000 cycles", what, key_text(block.key())));
        return;
      end
    end
    expect_stats(lost);
    lost_due[lost.key()] = 1'b1;
    lost_waiting.push_back(block.key());
  endtask

  // Idle link with every credit back on both sides
  task automatic settle_link(string what);
    longint start = cycle;
    while (!(upstream.idle() && upstream.credits == FIFO_DEPTH && downstream.owed == 0 && downstream.occupancy == 0
             && ring_in_rx_up && ring_out_tx_up)) begin
      step();
      if (cycle - start > 400) begin
        fail($sformatf("%s: link not idle with full credits after 400 cycles", what));
        return;
      end
    end
    step(8);
  endtask

  // Start the partner's reset just after this negedge, so it acts on the next one whatever the
  // order of the processes at this edge
  task automatic partner_reset_now();
    #0.1;
    upstream.enter_reset();
    step(2);
    #0.1;
    upstream.leave_reset();
  endtask

  task automatic wait_lost_left(string what);
    longint start = cycle;
    while (lost_waiting.size() > 0) begin
      if (stats_left.exists(lost_waiting[0])) begin
        lost_waiting.pop_front();
      end else begin
        step();
        if (cycle - start > 2000) begin
          fail($sformatf("%s: lost STATS %s not out after 2000 cycles", what, key_text(lost_waiting[0])));
          lost_waiting.delete();
          return;
        end
      end
    end
    step(12);
  endtask

  // STATS declared lost, up to two of them in each partner reset
  task automatic lose_stats(int count, string what);
    while (count > 0) begin
      int blocks = count > 1 ? 2 : 1;
      for (int b = 0; b < blocks; b++)
        block_for_lost(what);
      settle_link(what);
      partner_reset_now();
      wait_lost_left(what);
      count -= blocks;
    end
  endtask

  task automatic measure_lost_latency();
    logic [24:0] key;
    longint trigger;
    block_for_lost("lost STATS latency");
    key = lost_waiting[0];
    settle_link("lost STATS latency");
    trigger = cycle;
    partner_reset_now();
    wait_lost_left("lost STATS latency");
    if (!lost_cycle.exists(key)) begin
      fail("no lost-STATS pulse to measure");
      return;
    end
    lost_latency = int'(lost_cycle[key] - trigger);
    note($sformatf("lost-STATS pulse %0d core cycles after the partner's reset starts", lost_latency));
    if (lost_latency < 2 || lost_latency > 200)
      fail($sformatf("lost-STATS pulse %0d cycles after the partner's reset, which no placement can use", lost_latency));
  endtask

  // Whether core edge at is an axi_clk edge, asked at a negedge
  function automatic bit axi_edge_at(longint at);
    longint next_edge = axi_edge_next ? cycle + 1 : cycle + 2;
    return ((at - next_edge) % 2) == 0;
  endfunction

  // LOST_COUNT on a quiet link: exactly the count that the case gives, which the model must agree with
  task automatic expect_lost_exact(int wanted, string what);
    logic [31:0] value;
    if (lost_all.size() > 0 && cycle - lost_all[lost_all.size() - 1] < 4)
      fail($sformatf("%s: LOST_COUNT read placed %0d cycles after a lost-STATS pulse", what, cycle - lost_all[lost_all.size() - 1]));
    reg_read(REG_LOST_COUNT, value);
    if (value != wanted)
      fail($sformatf("%s: LOST_COUNT reads %0d, expected exactly %0d", what, value, wanted));
    if (lost_model(cycle) != wanted)
      fail($sformatf("%s: the bench's LOST_COUNT model gives %0d, the case %0d", what, lost_model(cycle), wanted));
    if (verbose > 0)
      note($sformatf("%s: LOST_COUNT %0d", what, value));
  endtask

  // A clearing write whose last channel is taken on AXI edge E, and a lost-STATS pulse in core cycle
  // E - offset. The write's delays hold one channel back by AXI cycles, response_hold keeps BREADY
  // low after the write is taken, and writes = 2 follows it with a second clearing write at once.
  // While a held response waits, LOST_COUNT is read ten cycles after E.
  task automatic clear_at_pulse(int offset, int wanted, string what, int address_delay = 0, int data_delay = 0,
                                int response_hold = 0, int writes = 1, logic [3:0] strobes = 4'h1);
    int lead = 2 * (address_delay > data_delay ? address_delay : data_delay);
    int clears_before = lost_clears.size();
    longint target;
    longint trigger;
    longint launch;
    logic [24:0] key;
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;

    if (lost_latency < 0)
      measure_lost_latency();
    block_for_lost(what);
    key = lost_waiting[lost_waiting.size() - 1];
    settle_link(what);
    target = cycle + lost_latency + (offset > 0 ? offset : 0) + lead + 8;
    if (!axi_edge_at(target))
      target++;
    trigger = target - offset - lost_latency;
    launch = target - 3 - lead;
    fork
      begin
        while (cycle < trigger)
          step();
        partner_reset_now();
      end
      begin
        while (cycle < launch)
          step();
        axi.write_placed(REG_LOST_COUNT, $urandom, strobes, address_delay, data_delay, response_hold, 12'h000, 4'h0,
                         response, aborted, writes);
      end
      if (response_hold > 0) begin
        while (cycle < target + 10)
          step();
        reg_read(REG_LOST_COUNT, value);
        if (!axi_bvalid)
          fail($sformatf("%s: the response was taken before the read while it waits", what));
        if (value != wanted)
          fail($sformatf("%s: LOST_COUNT reads %0d while the response waits, expected exactly %0d", what, value, wanted));
      end
    join
    wait_lost_left(what);

    // the placement happened as planned
    if (aborted || response != RESP_OKAY)
      fail($sformatf("%s: clearing write answered %0d%s", what, response, aborted ? ", aborted" : ""));
    if (lost_clears.size() != clears_before + writes)
      fail($sformatf("%s: %0d clearing writes taken, expected %0d", what, lost_clears.size() - clears_before, writes));
    else if (lost_clears[clears_before] != target)
      fail($sformatf("%s: clearing write taken on edge %0d, placed for %0d", what, lost_clears[clears_before], target));
    if (!lost_cycle.exists(key) || lost_cycle[key] != target - offset)
      fail($sformatf("%s: lost-STATS pulse in cycle %0d, placed for %0d", what, lost_cycle.exists(key) ? lost_cycle[key] : -1,
                     target - offset));
    note($sformatf("%s: clear taken on edge E = %0d, pulse in cycle E%s%0d", what, target, offset > 0 ? "-" : "+",
                   offset > 0 ? offset : -offset));
    if (writes > 1 && lost_clears.size() == clears_before + writes) begin
      note($sformatf("%s: next clearing write taken on edge E+%0d", what, lost_clears[clears_before + 1] - target));
      if (lost_clears[clears_before + 1] - target < 2)
        fail($sformatf("%s: clearing writes taken %0d core cycles apart", what, lost_clears[clears_before + 1] - target));
    end
    expect_lost_exact(wanted, what);
  endtask

  // Writes of LOST_COUNT and its neighbours that must keep the count
  task automatic writes_that_keep(int count);
    logic [3:0] strobes[4] = '{4'hE, 4'h2, 4'h0, 4'hC};
    logic [1:0] response;
    bit aborted;
    foreach (strobes[i]) begin
      reg_write(REG_LOST_COUNT, 32'hFFFF_FFFF, strobes[i]);
      expect_lost_exact(count, $sformatf("write of LOST_COUNT with WSTRB %h", strobes[i]));
    end
    for (int b = 2; b < 12; b++) begin
      logic [11:0] address = REG_LOST_COUNT ^ (12'h1 << b);
      reg_write(address, 32'hFFFF_FFFF, 4'hF, address inside {REG_CUT_COUNT, REG_STATUS} ? RESP_OKAY : RESP_SLVERR);
    end
    expect_lost_exact(count, "writes to the addresses one bit away from 0x028");

    // idle channels showing 0x028 and strobe 0x1 around writes that do not clear
    axi.write_placed(REG_BLOCKS_DONE, 32'hFFFF_FFFF, 4'hF, 0, 0, 0, REG_LOST_COUNT, 4'h1, response, aborted);
    if (aborted || response != RESP_OKAY)
      fail("write of BLOCKS_DONE with 0x028 on the idle address failed");
    axi.write_placed(REG_LOST_COUNT, 32'hFFFF_FFFF, 4'hE, 0, 3, 0, REG_LOST_COUNT, 4'h1, response, aborted);
    if (aborted || response != RESP_OKAY)
      fail("write of LOST_COUNT with WSTRB E after its address failed");
    axi.write_placed(REG_LOST_COUNT, 32'hFFFF_FFFF, 4'h2, 3, 0, 0, REG_LOST_COUNT, 4'h1, response, aborted);
    if (aborted || response != RESP_OKAY)
      fail("write of LOST_COUNT with WSTRB 2 ahead of its address failed");
    expect_lost_exact(count, "writes that do not clear, with a clear's values on the idle channels");
  endtask

  // Clears at this run's clk_div_en phase
  task automatic clear_cases();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] response;
    logic [1:0] read_response;
    bit aborted;
    bit read_aborted;

    note($sformatf("LOST_COUNT clears at clk_div_en phase %0d", phase));
    measure_lost_latency();
    expect_lost_exact(1, "one lost STATS");

    // a pulse in each cycle around the clear's edge E+1, each clear finding a count of one or more
    clear_at_pulse(0, 1, "pulse in cycle E, counted after the clear");
    clear_at_pulse(-1, 1, "pulse in cycle E+1");
    clear_at_pulse(1, 0, "pulse in cycle E-1, its step dropped");
    clear_at_pulse(2, 0, "pulse in cycle E-2, cleared with the count");
    clear_at_pulse(3, 0, "pulse in cycle E-3");

    // clear in mid-count, with a read taken on the clearing write's AXI edge
    lose_stats(3, "count of three");
    expect_lost_exact(3, "three lost STATS");
    fork
      axi.write_placed(REG_LOST_COUNT, 32'hA5A5_A5A5, 4'h1, 0, 0, 0, 12'h000, 4'h0, response, aborted);
      axi.read(REG_LOST_COUNT, read_value, read_response, read_aborted);
    join
    if (aborted || read_aborted || response != RESP_OKAY || read_response != RESP_OKAY)
      fail("clearing write and read of LOST_COUNT in one AXI cycle failed");
    if (axi.ar_edge != axi.aw_edge || axi.ar_edge != axi.w_edge)
      fail($sformatf("read and clearing write presented together were taken on different AXI edges (%0d, %0d, %0d)",
                     axi.ar_edge, axi.aw_edge, axi.w_edge));
    else if (read_value != 3)
      fail($sformatf("read of LOST_COUNT taken with its clearing write returned %0d, not the old count 3", read_value));
    expect_lost_exact(0, "after the clear in mid-count");
    reg_read(REG_ERROR, value);
    if (!value[ERROR_STATS_LOST])
      fail($sformatf("ERROR.STATS_LOST changed by the clear of LOST_COUNT (ERROR %h)", value));
    reg_write(REG_ERROR, 32'h1 << ERROR_STATS_LOST);
    reg_expect(REG_ERROR, 32'h0, '1, " (ERROR after clearing STATS_LOST)");
    lose_stats(2, "counting again after the clear");
    expect_lost_exact(2, "two lost STATS after the clear");

    // strobes without bit 0 and other addresses keep the count, and bit 0 clears whatever the data
    writes_that_keep(2);
    reg_write(REG_LOST_COUNT, 32'hFFFF_FFFF, 4'h1);
    expect_lost_exact(0, "write with WSTRB 1 and data all ones");
    lose_stats(1, "count before WSTRB F");
    reg_write(REG_LOST_COUNT, 32'h0000_0000, 4'hF);
    expect_lost_exact(0, "write with WSTRB F and data zero");

    // one channel held back: the clear acts when the second is taken, so the pulse one cycle
    // before that edge is dropped
    lose_stats(1, "count before AW ahead of W");
    clear_at_pulse(1, 0, "AW three AXI cycles ahead of W, pulse one cycle before W", 0, 3);
    lose_stats(1, "count before W ahead of AW");
    clear_at_pulse(1, 0, "W three AXI cycles ahead of AW, pulse one cycle before AW", 3, 0);

    // back-to-back clearing writes, the pulse between them cleared by the second
    lose_stats(1, "count before back-to-back writes");
    clear_at_pulse(-1, 0, "back-to-back clearing writes, pulse after the first", 0, 0, 0, 2);
    lose_stats(1, "count after back-to-back writes");
    expect_lost_exact(1, "lost STATS after the back-to-back clears");

    // BREADY low after the clearing write: cleared once, and the pulse while the response waits counts
    clear_at_pulse(-2, 1, "BREADY low for 12 AXI cycles, pulse while the response waits", 0, 0, 12);

    // a read held by RREADY low with ARADDR at word 0 keeps its data
    lose_stats(3, "count of four");
    expect_lost_exact(4, "four lost STATS");
    axi.read_held(REG_LOST_COUNT, REG_ID, 8, value, read_response, read_aborted);
    if (read_aborted || read_response != RESP_OKAY || value != 4)
      fail($sformatf("LOST_COUNT read held by RREADY with ARADDR at word 0 returned %0d, response %0d", value, read_response));
    axi.read_held(REG_ID, REG_LOST_COUNT, 4, value, read_response, read_aborted);
    if (read_aborted || read_response != RESP_OKAY || value != ID_VALUE)
      fail($sformatf("ID read held by RREADY returned %h", value));
    axi.read_held(REG_LOST_COUNT, REG_ID, 8, value, read_response, read_aborted);
    if (read_aborted || read_response != RESP_OKAY || value != 4)
      fail($sformatf("LOST_COUNT read held by RREADY after a read of ID returned %0d", value));

    check_error(32'h1 << ERROR_STATS_LOST, 32'h1 << ERROR_STATS_LOST, "LOST_COUNT clears");
    check_lost_due("LOST_COUNT clears");
  endtask

  // Tests

  // One case, start to end, with the options that the run asks for
  task automatic test_case_pass(string case_name, bit stalls, bit measure);
    shard_case item;
    logic [31:0] value;
    startup(40, 40);
    item = read_case(case_name);
    configure(item);
    load_rows(item.local_beats, stalls ? 25 : 0);
    reg_expect(REG_LOAD_COUNT, 0, 32'h3FF, " (LOAD_COUNT after a full load)");
    if (stalls) begin
      upstream.gap_percent = 15;
      downstream.stall_percent = 30;
      statistics.stall_percent = 30;
      axi.response_stall_percent = 30;
    end

    // hold tile 0's records at the statistics port and write START then
    if (test_name == "stat_stall")
      statistics.hold_after = 8;

    // a second STATS for a slot that already holds one is dropped
    if (test_name == "basic") begin
      ring_message copies[$];
      begin_pass(item);
      item.copy_messages(copies);
      foreach (copies[i]) begin
        upstream.push(copies[i]);
        if (i == 1) begin
          if (copies[i].kind() != TYPE_STATS)
            fail("case basic no longer has its first STATS second");
          upstream.push(copies[i].copy());
        end
      end
      pass_extra_must[ERROR_UNEXPECTED] = 1'b1;
    end else begin
      start_pass(item);
    end
    if (test_name == "stat_stall") begin
      longint start = cycle;
      while (!(statistics.holding && stat_valid)) begin
        step();
        if (cycle - start > 20000) begin
          fail("statistics port never reached the held beat");
          break;
        end
      end
      note("START while tile 0's records wait at the statistics port");
      reg_write(REG_CTRL, 32'h1);
      step(8);
      reg_read(REG_ERROR, value);
      if (!value[ERROR_START_REJECTED])
        fail($sformatf("START during the statistics return not rejected (ERROR %h)", value));
      reg_expect(REG_STATUS, 32'h1, 32'h13, " (STATUS while the records wait)");
      step(200);
      statistics.release_hold();
      pass_extra_must[ERROR_START_REJECTED] = 1'b1;
    end

    // a START in the middle of the pass
    if (test_name == "forward") begin
      step(600);
      note("START in the middle of the pass");
      reg_write(REG_CTRL, 32'h1);
      pass_extra_must[ERROR_START_REJECTED] = 1'b1;
    end

    finish_pass(item, case_name);
    if (measure)
      report_block_cycles(case_name);
    if (test_name == "workload")
      check_link_rate();
    if (test_name == "forward")
      third_header();
    if (test_name == "late_stats")
      merge_timing();
    if (test_name == "basic")
      backpressure();
  endtask

  // The incoming STATS completes at every cycle across the arrival of P7 at the merge
  task automatic merge_timing();
    localparam int SWEEP = 16;
    localparam int FIRST = 4;
    shard_case item = read_case("workload");
    ring_message blocks[$];
    ring_message stats[$];
    int count = FIRST + 2 * SWEEP + 1;
    int p7_last = 0;
    int stats_last = 0;
    longint send_time;
    longint reference;
    longint latency;
    longint due;
    note("incoming STATS timed across P7");
    configure(item, count);
    load_rows(item.local_beats);
    begin_pass(item);
    scoreboard_clear();
    statistics.expect_any_pass();
    pass_expected_blocks = count;

    // copies of BLOCK 0 and STATS 0 under new sequence numbers
    for (int i = 0; i < count; i++) begin
      ring_message expected = item.out_stats[0].copy();
      blocks.push_back(item.messages[0].copy());
      stats.push_back(item.messages[1].copy());
      blocks[i].flits[0][31:16] = 16'(1000 + i);
      stats[i].flits[0][31:16] = 16'(1000 + i);
      expected.flits[0][31:16] = 16'(1000 + i);
      expect_stats(expected);
      if (i >= FIRST - 1)
        stats[i].release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    upstream.push(blocks[0]);
    for (int i = 0; i < count; i++) begin
      if (i + 1 < count)
        upstream.push(blocks[i + 1]);
      upstream.push(stats[i]);
    end

    // early STATS give P7's period, and one late STATS the latency of the merge after it
    wait_merged(FIRST - 1, 12000);
    reference = merged_cycles[FIRST - 2];
    if (reference - merged_cycles[FIRST - 3] != BLOCK_CYCLES_LIMIT)
      fail($sformatf("merged STATS of early blocks %0d cycles apart", reference - merged_cycles[FIRST - 3]));
    stats[FIRST - 1].release_cycle = reference + BLOCK_CYCLES_LIMIT + 150;
    wait_merged(FIRST, 8000);
    latency = merged_cycles[FIRST - 1] - stats[FIRST - 1].end_cycle;
    send_time = stats[FIRST - 1].end_cycle - stats[FIRST - 1].start_cycle;
    note($sformatf("STATS sent in %0d cycles, merged %0d cycles after it is in", send_time, latency));

    // the others complete from SWEEP cycles before to SWEEP cycles after P7 at the merge
    for (int i = FIRST; i < count; i++) begin
      due = reference + BLOCK_CYCLES_LIMIT * (i - FIRST + 2) - latency;
      stats[i].release_cycle = due + (i - FIRST - SWEEP) - send_time;
    end
    finish_pass(item, "STATS timed across P7", count, 12000 + 2500 * count);
    for (int i = FIRST; i < count; i++) begin
      longint p7_bound = reference + BLOCK_CYCLES_LIMIT * (i - FIRST + 2);
      due = p7_bound - latency;
      if (merged_cycles[i] == p7_bound)
        p7_last++;
      if (merged_cycles[i] == stats[i].end_cycle + latency)
        stats_last++;
      if (verbose > 0)
        note($sformatf("block %0d: STATS in %0d cycles from P7, merged STATS %0d cycles after P7's bound", i,
                       stats[i].end_cycle - due, merged_cycles[i] - p7_bound));
    end
    note($sformatf("%0d blocks merged when P7 completed last, %0d when the STATS did", p7_last, stats_last));
    if (p7_last == 0 || stats_last == 0)
      fail("the timed STATS did not cross the arrival of P7");
  endtask

  // BLOCK 2 ahead of STATS 0 and STATS 1: only the oldest slot declares its STATS lost, and STATS 0 then passes unchanged
  task automatic third_header();
    shard_case item = read_case("workload");
    ring_message copies[$];
    int order[6] = '{0, 2, 4, 1, 3, 5};
    note("third computed BLOCK ahead of the STATS of the first two");
    configure(item);
    load_rows(item.local_beats);
    begin_pass(item);
    item.copy_messages(copies);
    if (copies[1].kind() != TYPE_STATS || copies[4].kind() != TYPE_BLOCK)
      fail("case workload no longer alternates BLOCK and STATS");
    foreach (order[i])
      upstream.push(copies[order[i]]);
    for (int i = 6; i < copies.size(); i++)
      upstream.push(copies[i]);
    expect_lost(item, item.computed_keys[0]);
    start_lost_reader();
    finish_pass(item, "third header");
    stop_lost_reader("third header");
    if (!copies[1].forwarded)
      fail("STATS 0, arriving after its lost copy had left, was not forwarded unchanged");
  endtask

  // Hold the downstream receiver and send 16 CUT headers between messages, which fill its entries
  // and the transmit queue, so the next head waits for a transmit credit
  task automatic hold_and_fill(int fillers = 16);
    ring_message message;
    downstream.hold_until = cycle + 150;
    for (int i = 0; i < fillers; i++) begin
      message = new();
      message.flits.push_back(header_flit(TYPE_CUT, 241, i % 2, i));
      upstream.push(message);
    end
  endtask

  task automatic wait_forwarded(string what);
    longint start = cycle;
    while (!(upstream.idle() && forward_queue.size() == 0 && cycle > downstream.hold_until)) begin
      step();
      if (cycle - start > 2000) begin
        fail($sformatf("%s: forwarded messages still expected after 2000 cycles", what));
        report_left();
        return;
      end
    end
    step(20);
  endtask

  // Heads that wait for a transmit credit, STATS cut in a slot and behind one, and a STATS that
  // the downstream receiver's reset drops with its slot
  task automatic backpressure();
    shard_case item = read_case("workload");
    ring_message computed;
    ring_message forwarded;
    ring_message message;
    ring_message taken;
    longint start;

    note("backpressure: heads that wait for a transmit credit");
    upstream.gap_percent = 0;
    downstream.stall_percent = 0;
    statistics.stall_percent = 0;
    axi.response_stall_percent = 0;
    configure(item, 1);
    load_rows(item.local_beats);
    begin_pass(item);
    scoreboard_clear();
    statistics.expect_any_pass();
    pass_expected_blocks = 1;

    // CUT header and forwarded STATS behind a full queue
    hold_and_fill();
    message = new();
    message.flits.push_back(header_flit(TYPE_CUT, 242, 0, 1));
    upstream.push(message);
    wait_forwarded("CUT header behind a full queue");
    hold_and_fill();
    send_forwarded(stats_message(242, 1, 2));
    wait_forwarded("STATS behind a full queue");

    // claimed BLOCK behind a full queue, then its STATS cut while the slot waits for all of it
    hold_and_fill();
    computed = item.messages[0].copy();
    upstream.push(computed);
    expect_stats(item.out_stats[0].copy());
    message = item.messages[1].copy();
    message.flits = message.flits[0:3];
    upstream.push(message);
    send_forwarded(stats_message(242, 0, 3));
    expect_lost(item, computed.key());
    pass_expected_cuts++;
    pass_extra_must[ERROR_CUT_MESSAGE] = 1'b1;
    wait_forwarded("claimed BLOCK behind a full queue");

    // forwarded BLOCK behind a full queue, its STATS, and a copy of that STATS cut by the next header
    hold_and_fill();
    forwarded = item.messages[2].copy();
    forwarded.flits[0] = header_flit(TYPE_BLOCK, 243, 1, 1);
    upstream.push(forwarded);
    taken = stats_message(243, 1, 1);
    upstream.push(taken);
    wait_forwarded("forwarded BLOCK behind a full queue");
    note("copy of a taken STATS, cut, with gaps");
    upstream.gap_percent = 60;
    message = taken.copy();
    message.flits = message.flits[0:3];
    upstream.push(message);
    send_forwarded(stats_message(242, 1, 4));
    wait_forwarded("copy of a taken STATS cut by a header");
    upstream.gap_percent = 0;
    pass_expected_cuts++;
    pass_extra_must[ERROR_UNEXPECTED] = 1'b1;

    // forwarded STATS cut by the next header while the queue is full
    hold_and_fill(9);
    message = stats_message(244, 0, 1);
    message.flits = message.flits[0:6];
    send_forwarded(message);
    send_forwarded(stats_message(244, 1, 2));
    pass_expected_cuts++;
    wait_forwarded("STATS cut behind a full queue");

    // the lost STATS of the claimed block gets 8 credits for its 9 flits, waits, and is dropped by the
    // receiver's reset
    start = cycle;
    downstream.hold_until = cycle + 10000;
    while (!stats_left.exists(computed.key()) && cycle - start < 8000)
      step();
    if (!stats_left.exists(computed.key()))
      fail("the lost STATS of the claimed block never left");
    step(14);
    note("downstream partner reset in a STATS from a slot that waits for a credit");
    downstream.reset_for(10);
    downstream.hold_until = 0;
    finish_pass(item, "backpressure", 1);
    if (abandoned_merged != 1)
      fail($sformatf("%0d STATS from the slots ended short, expected the one in the receiver's reset", abandoned_merged));
  endtask

  // Core reset of this shard in mid-BLOCK and mid-AXI traffic, then recovery
  task automatic test_core_reset();
    shard_case item = read_case("basic");
    logic [31:0] value;
    longint start;
    int taken_before;
    startup(40, 40);
    configure(item);
    load_rows(item.local_beats);
    start_pass(item);

    // fill the shard's queues, then reset it 300 flits into BLOCK 1
    wait_inside_block(1, 300);
    downstream.hold_until = cycle + 60;
    step(40);
    traffic_on = 1'b1;
    fork
      axi_traffic(item.block_count);
    join_none
    step(7);
    taken_before = loader.beats_taken;
    note("core reset in mid-BLOCK");
    rst_n = 1'b0;
    core_reset_start = cycle;
    forget_shard_state();
    upstream.flush();
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h10, 32'h13, " (STATUS during the core reset)");

    // offer the rows again from the first cycle after the reset
    foreach (item.local_beats[i])
      loader.push(item.local_beats[i]);
    while (cycle - core_reset_start < CORE_RESET_CYCLES + 8)
      step();
    if (loader.beats_taken != taken_before)
      fail("load beats taken during the core reset");
    loader.first_taken_cycle = -1;
    release_core();
    start = cycle;
    while (loader.beats_taken == taken_before && cycle - start < 100)
      step();
    note($sformatf("first load beat taken %0d cycles after the core reset", loader.first_taken_cycle - core_release));
    if (loader.first_taken_cycle < 0 || loader.first_taken_cycle - core_release > 4)
      fail($sformatf("load_ready not high within 4 cycles of the core reset's release (first beat after %0d)",
                     loader.first_taken_cycle - core_release));
    while (loader.beats.size() > 0 && cycle - start < 4000)
      step();
    traffic_on = 1'b0;
    step(60);
    if (traffic_done < 6)
      fail($sformatf("only %0d AXI transfers completed around the core reset", traffic_done));
    note($sformatf("%0d AXI transfers completed during and around the core reset", traffic_done));
    reg_expect(REG_LOAD_COUNT, 0, 32'h3FF, " (LOAD_COUNT after a full load)");
    check_error((32'h1 << ERROR_CORE_RESET) | (32'h1 << ERROR_START_REJECTED),
                (32'h1 << ERROR_CORE_RESET) | (32'h1 << ERROR_START_REJECTED), "core reset in a pass");
    wait_link_up("after the core reset");

    // the whole case again
    configure(item);
    start_pass(item);
    finish_pass(item, "pass after the core reset");

    clear_in_core_reset();
  endtask

  // A clearing write during a core reset, and one taken on the AXI edge of the reset's release
  task automatic clear_in_core_reset();
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;

    note("clearing write of LOST_COUNT during a core reset");
    lose_stats(2, "count before the core reset");
    expect_lost_exact(2, "two lost STATS before the core reset");
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        step(8);
        reg_write(REG_LOST_COUNT, 32'h0, 4'h1);
        reg_read(REG_LOST_COUNT, value);
        if (value != 0)
          fail($sformatf("LOST_COUNT reads %0d during the core reset, after a clearing write", value));
      end
    join
    lost_count_after_release("a core reset with a clearing write", 0, 2);
    wait_link_up("after the core reset with a clearing write");
    expect_lost_exact(0, "after the core reset with a clearing write");
    lose_stats(1, "first lost STATS after the core reset");
    expect_lost_exact(1, "one lost STATS after the core reset and the clear");

    // clearing write taken on the AXI edge just after rst_n rises, while the synchronizer still holds the core
    lose_stats(1, "count before the second core reset");
    rst_n = 1'b0;
    core_reset_start = cycle;
    while (cycle - core_reset_start < CORE_RESET_CYCLES || !axi_edge_at(cycle + 3))
      step();
    fork
      axi.write_placed(REG_LOST_COUNT, 32'h0, 4'h1, 0, 0, 0, 12'h000, 4'h0, response, aborted);
      begin
        step(2);
        release_core();
      end
    join
    if (aborted || response != RESP_OKAY)
      fail("clearing write at the core reset's release failed");
    if (lost_clears.size() == 0 || lost_clears[lost_clears.size() - 1] != core_release + 1)
      fail("clearing write not taken on the first core edge after the release of rst_n");
    wait_link_up("after the core reset with a clearing write at its release");
    expect_lost_exact(0, "after a clearing write at the core reset's release");
    lose_stats(1, "lost STATS after the second core reset");
    expect_lost_exact(1, "one lost STATS after the second core reset");
    check_error((32'h1 << ERROR_CORE_RESET) | (32'h1 << ERROR_STATS_LOST),
                (32'h1 << ERROR_CORE_RESET) | (32'h1 << ERROR_STATS_LOST), "clears in core resets");
    check_lost_due("clears in core resets");
  endtask

  // Each link partner's own reset in mid-message, STATS lost in them, and this shard's reset on an idle link
  task automatic test_link_reset();
    shard_case item = read_case("forward");
    shard_case other = read_case("basic");
    ring_message block;
    ring_message cut_block;
    ring_message lost;
    ring_message copies[$];
    ring_message blocks[$];
    ring_message stats[logic [24:0]];
    logic [31:0] value;
    startup(40, 40);

    // BLOCKs of case forward in order, and their STATS by key
    item.copy_messages(copies);
    foreach (copies[i])
      if (copies[i].kind() == TYPE_BLOCK)
        blocks.push_back(copies[i]);
      else if (copies[i].kind() == TYPE_STATS)
        stats[copies[i].key()] = copies[i];
    if (blocks.size() < 5 || item.block_count != 1 || !stats.exists(blocks[0].key()) || !stats.exists(blocks[1].key())
        || !stats.exists(blocks[2].key()) || stats.exists(blocks[3].key()) || !stats.exists(blocks[4].key()))
      fail("case forward no longer has five BLOCKs with the STATS of all but BLOCK 3");

    // the pass claims one more block than the case, which a cut BLOCK uses up
    configure(item, item.block_count + 1);
    load_rows(item.local_beats);
    begin_pass(item);
    pass_expected_blocks = item.block_count;
    cut_block = other.messages[0].copy();
    cut_block.flits[0] = header_flit(TYPE_BLOCK, 251, 0, 9);

    // a reset between BLOCK 0 and its STATS declares STATS 0 lost, but it arrives before P7(0)
    upstream.push(blocks[0]);
    while (!(upstream.messages_done == 1 && !upstream.sending))
      step();
    note("upstream partner reset between BLOCK 0 and its STATS");
    upstream.reset_for(CORE_RESET_CYCLES);
    upstream.push(stats[blocks[0].key()]);

    // the pass's last BLOCK cut by the partner's reset, with nothing after it
    upstream.push(cut_block);
    while (cut_block.sent < 200)
      step();
    note("upstream partner reset in the pass's last BLOCK");
    reg_read(REG_CUT_COUNT, value);
    upstream.reset_for(20);
    pass_expected_cuts++;
    pass_extra_must[ERROR_CUT_MESSAGE] = 1'b1;
    step(300);
    reg_expect(REG_CUT_COUNT, value + 1, 32'hFFFF, " (CUT_COUNT after the cut by tx_up)");
    reg_read(REG_ERROR, value);
    if (!value[ERROR_CUT_MESSAGE])
      fail("ERROR.CUT_MESSAGE not set by a message cut when ring_in_tx_up fell");
    if (cuts_received != 1)
      fail($sformatf("%0d CUT headers left the shard after the cut, expected 1", cuts_received));

    // the cut block counts, so the pass ends with BLOCK 0 alone
    wait_pass_end("pass ended by a cut BLOCK", 6000);

    // LOST_COUNT read in the background while the lost STATS below leave
    start_lost_reader();

    // STATS of the forwarded BLOCK 1 lost in a partner reset, then sent after the lost one has left
    upstream.push(blocks[1]);
    while (!upstream.idle())
      step();
    step(5);
    note("upstream partner reset between a forwarded BLOCK and its STATS");
    expect_lost(item, blocks[1].key());
    upstream.reset_for(10);
    while (!stats_left.exists(blocks[1].key()))
      step();
    note("STATS of the forwarded BLOCK sent after its lost copy has left");
    upstream.push(stats[blocks[1].key()]);

    // STATS of the forwarded BLOCK 2 cut by a partner reset while its slot takes it
    upstream.push(blocks[2]);
    upstream.push(stats[blocks[2].key()]);
    while (stats[blocks[2].key()].sent < 4)
      step();
    note("upstream partner reset in a STATS that its slot takes");
    upstream.reset_for(10);
    pass_expected_cuts++;
    expect_lost(item, blocks[2].key());

    // BLOCK 3 never gets its STATS, and the STATS of BLOCK 4 declares it lost
    upstream.push(blocks[3]);
    upstream.push(blocks[4]);
    upstream.push(stats[blocks[4].key()]);
    finish_pass(item, "pass with upstream resets", item.block_count);
    stop_lost_reader("pass with upstream resets");
    if (!stats[blocks[1].key()].forwarded)
      fail("the STATS that came after its lost copy was not forwarded unchanged");

    // after a reset, a STATS whose BLOCK never passed overtakes the lost STATS of an open block
    note("STATS of an unseen block after an upstream reset");
    other.copy_messages(copies);
    configure(other, 1);
    begin_pass(other);
    statistics.expect_any_pass();
    pass_expected_blocks = 1;
    upstream.push(copies[0]);
    while (!upstream.idle())
      step();
    upstream.reset_for(CORE_RESET_CYCLES);
    expected_stats.delete(copies[3].key());
    upstream.push(copies[3]);
    expect_lost(other, copies[0].key());
    wait_link_drained("STATS of an unseen block", 8000);
    if (!copies[3].forwarded)
      fail("a STATS whose BLOCK never passed was not forwarded unchanged");
    finish_pass(other, "lost STATS behind a forwarded one", 1);

    // a STATS that a short partner reset declares lost leaves ahead of the next BLOCK
    block = other.messages[0].copy();
    block.flits[0] = header_flit(TYPE_BLOCK, 249, 0, 1);
    upstream.push(block);
    while (!upstream.idle())
      step();
    step(5);
    note("short upstream partner reset between a forwarded BLOCK and the next one");
    lost = new();
    lost.flits.push_back(header_flit(TYPE_STATS, 249, 0, 1, 1));
    for (int k = 0; k < STATS_FLITS; k++)
      lost.flits.push_back(payload_flit({32'h0, 32'hFF80_0000, 32'h0, 32'hFF80_0000}));
    expect_stats(lost);
    lost_due[lost.key()] = 1'b1;
    upstream.reset_for(2);
    cut_block = other.messages[0].copy();
    cut_block.flits[0] = header_flit(TYPE_BLOCK, 249, 1, 2);
    stats_before_block[cut_block.key()] = block.key();
    upstream.push(cut_block);
    upstream.push(stats_message(249, 1, 2));
    wait_link_drained("lost STATS ahead of the next BLOCK", 3000);
    check_error(32'h1 << ERROR_STATS_LOST, 32'h1 << ERROR_STATS_LOST, "STATS lost in a short partner reset");

    // downstream partner reset while the shard forwards a BLOCK that arrives with gaps
    block = other.messages[0].copy();
    block.flits[0] = header_flit(TYPE_BLOCK, 250, 0, 77);
    upstream.gap_percent = 50;
    upstream.push(block);
    send_forwarded(stats_message(250, 0, 77));
    while (block.sent < 150)
      step();
    note("downstream partner reset in mid-BLOCK");
    downstream.reset_for(10);
    wait_link_drained("after the downstream partner's reset", 3000);
    upstream.gap_percent = 0;
    block = other.messages[0].copy();
    block.flits[0] = header_flit(TYPE_BLOCK, 250, 1, 78);
    upstream.push(block);
    send_forwarded(stats_message(250, 1, 78));
    wait_link_drained("BLOCK after the downstream partner's reset", 2000);
    check_error('0, '0, "downstream partner reset");

    // reset with an idle link: both links must come back with every credit
    note("core reset with an idle link");
    check_lost_count("before the core reset", 1'b1);
    reg_write(REG_LOST_COUNT, 32'hFFFF_FFFF, 4'hE);
    reg_write(REG_LOST_COUNT, 32'h0, 4'h2);
    check_lost_count("after writes to LOST_COUNT without WSTRB bit 0", 1'b1);
    core_reset(CORE_RESET_CYCLES);
    lost_count_after_release("a core reset", 0, 2);
    wait_link_up("after a core reset on an idle link");
    send_forwarded(stats_message(90, 0, 1));
    send_forwarded(stats_message(90, 1, 2));
    wait_link_drained("after a core reset on an idle link", 400);
    check_error('0, 32'h1 << ERROR_CORE_RESET, "core reset on an idle link");

    // release skew against each partner's own reset
    for (int skew = -2; skew <= 2; skew++) begin
      note($sformatf("core and upstream partner reset, release skew %0d", skew));
      rst_n = 1'b0;
      core_reset_start = cycle;
      upstream.enter_reset();
      step(CORE_RESET_CYCLES + 2);
      if (skew < 0) begin
        upstream.leave_reset();
        step(-skew);
        release_core();
      end else begin
        release_core();
        step(skew);
        upstream.leave_reset();
      end
      wait_link_up("after a reset with release skew");
      send_forwarded(stats_message(91, 0, skew + 8));
      wait_link_drained("after a reset with release skew", 400);
    end
    for (int skew = -2; skew <= 2; skew++) begin
      note($sformatf("core and downstream partner reset, release skew %0d", skew));
      rst_n = 1'b0;
      core_reset_start = cycle;
      downstream.enter_reset();
      step(CORE_RESET_CYCLES + 2);
      if (skew < 0) begin
        downstream.leave_reset();
        step(-skew);
        release_core();
      end else begin
        release_core();
        step(skew);
        downstream.leave_reset();
      end
      wait_link_up("after a reset with release skew");
      send_forwarded(stats_message(92, 1, skew + 8));
      wait_link_drained("after a reset with release skew", 400);
    end
    check_error('0, 32'h1 << ERROR_CORE_RESET, "resets with release skew");
    cut_then_silence();
    stats_behind_headers();
  endtask

  // STATS of a computed block cut by a CUT header after 3 payload flits, then a silent link: the slot
  // is declared lost at once and sends P7 when it is ready, and the next BLOCK and STATS pass as usual
  task automatic cut_then_silence();
    shard_case item = read_case("special");
    ring_message copies[$];
    ring_message message;
    logic [24:0] key;
    logic [31:0] cuts;
    logic [31:0] value;
    int merged_before;
    longint silent_from;

    note("STATS cut by a CUT header, then a silent link");
    item.copy_messages(copies);
    if (copies.size() != 5 || copies[3].kind() != TYPE_BLOCK || copies[4].kind() != TYPE_STATS || !stats_empty(copies[4]))
      fail("case special no longer ends with a BLOCK whose STATS holds only empty pairs");
    load_rows(item.local_beats);
    configure(item, 2);
    begin_pass(item);
    statistics.expect_any_pass();
    pass_expected_blocks = 2;
    key = copies[3].key();
    expected_stats.delete(copies[2].key());
    expect_lost(item, key);
    pass_expected_cuts++;
    pass_extra_must[ERROR_CUT_MESSAGE] = 1'b1;
    reg_read(REG_CUT_COUNT, cuts);
    merged_before = merged_received;

    // the BLOCK, its STATS header with 3 of 8 payload flits, a CUT header, and nothing after them
    upstream.push(copies[3]);
    message = copies[4];
    message.flits = message.flits[0:3];
    upstream.push(message);
    message = new();
    message.flits.push_back(header_flit(TYPE_CUT, 0, 0, 0));
    upstream.push(message);
    while (!upstream.idle())
      step();
    silent_from = cycle;

    // the lost STATS leaves whole, with P7 as payload, while the link stays silent
    while (merged_received == merged_before && cycle - silent_from < 6000)
      step();
    if (merged_received == merged_before)
      fail("the STATS cut by a CUT header was not sent as lost within 6000 cycles of a silent link");
    else
      note($sformatf("lost STATS left %0d cycles after the CUT header", cycle - silent_from));
    while (cycle - silent_from < 3000)
      step();
    reg_expect(REG_CUT_COUNT, cuts + 1, 32'hFFFF, " (CUT_COUNT after a STATS cut by a CUT header)");
    reg_read(REG_ERROR, value);
    if (!value[ERROR_CUT_MESSAGE] || !value[ERROR_STATS_LOST])
      fail($sformatf("ERROR reads %h after a STATS cut by a CUT header on a silent link, expected CUT_MESSAGE and STATS_LOST", value));

    // the link still works: the next BLOCK is computed and its STATS merged
    upstream.push(copies[0]);
    upstream.push(copies[1]);
    finish_pass(item, "STATS cut by a CUT header on a silent link", 2);
  endtask

  // STATS of a computed block behind 7 CUT headers, its payload flits 6 idle cycles apart: the
  // headers left in the receive FIFO's free entries do not cut it while it waits with 0 to 8 flits
  // in the FIFO, so it merges without lost set and CUT_COUNT stays
  task automatic stats_behind_headers();
    shard_case item = read_case("special");
    ring_message copies[$];
    ring_message message;
    logic [31:0] cuts;
    logic [31:0] value;
    int merged_before;
    longint waited_from;

    note("matched STATS behind CUT headers, with idle cycles between its payload flits");
    item.copy_messages(copies);
    if (copies.size() != 5 || copies[0].kind() != TYPE_BLOCK || copies[1].kind() != TYPE_STATS || copies[0].key() != copies[1].key())
      fail("case special no longer starts with a BLOCK and its STATS");
    load_rows(item.local_beats);
    configure(item, 2);
    begin_pass(item);
    statistics.expect_any_pass();
    pass_expected_blocks = 2;
    // the BLOCK without a STATS is not sent, so no STATS is lost
    expected_stats.delete(copies[2].key());
    item.must_error[ERROR_STATS_LOST] = 1'b0;
    item.may_error[ERROR_STATS_LOST] = 1'b0;
    reg_read(REG_CUT_COUNT, cuts);
    pass_expected_cuts = cuts[15:0];

    // the BLOCK, then as many CUT headers between messages as the FIFO has entries beyond the STATS header
    upstream.push(copies[0]);
    for (int i = 0; i < FIFO_DEPTH - 1; i++) begin
      message = new();
      message.flits.push_back(header_flit(TYPE_CUT, 0, 0, 0));
      upstream.push(message);
    end
    while (upstream.pending.size() > 0)
      step();
    merged_before = merged_received;
    upstream.payload_gap = 6;
    upstream.push(copies[1]);
    while (!upstream.idle())
      step();
    upstream.payload_gap = 0;

    // the STATS merges and leaves without lost set, and nothing was cut
    waited_from = cycle;
    while (merged_received == merged_before && cycle - waited_from < 6000)
      step();
    if (merged_received == merged_before)
      fail("the STATS behind CUT headers did not leave within 6000 cycles");
    reg_expect(REG_CUT_COUNT, cuts, 32'hFFFF, " (CUT_COUNT after a STATS behind CUT headers)");
    reg_read(REG_ERROR, value);
    if (value[ERROR_CUT_MESSAGE] || value[ERROR_STATS_LOST])
      fail($sformatf("ERROR reads %h after a STATS behind CUT headers, expected neither CUT_MESSAGE nor STATS_LOST", value));

    upstream.push(copies[3]);
    upstream.push(copies[4]);
    finish_pass(item, "STATS behind CUT headers", 2);
  endtask

  // AXI reset in mid-transaction and in mid-pass
  task automatic test_axi_reset();
    shard_case item = read_case("basic");
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] value;
    bit write_aborted;
    bit read_aborted;
    longint release_edges;
    startup(40, 40);
    lost_in_partner_reset(item, 246, 2, "two STATS lost in one partner reset");
    check_lost_count("before the AXI resets", 1'b1);
    configure(item);
    load_rows(item.local_beats);
    start_pass(item);

    // settings written between the blocks of the pass
    wait_merged(1, 8000);
    note("SCALE, OWN_ID and BLOCK_COUNT written between blocks");
    reg_write(REG_SCALE, 32'h4000_0000);
    reg_write(REG_OWN_ID, 32'h77);
    reg_write(REG_BLOCK_COUNT, 32'h9);
    reg_expect(REG_SCALE, 32'h4000_0000, '1, " (SCALE)");

    // AXI reset with a write whose data is late and a read whose response waits
    axi.response_stall_percent = 100;
    fork
      axi.write(REG_OWN_ID, 32'h11, 4'hF, write_response, write_aborted, 0, 8);
      axi.read(REG_ID, value, read_response, read_aborted);
      begin
        while (!(axi.addresses_open > 0 && axi.reads_open > 0 && axi_rvalid))
          step();
        step(3);
        note("AXI reset in mid-transaction");
        axi_reset(AXI_RESET_CYCLES);
      end
    join
    axi.response_stall_percent = 0;
    if (!write_aborted || !read_aborted)
      fail("transactions in progress were not ended by the AXI reset");

    // a write and a read offered in the first AXI cycle after the reset
    release_edges = axi.edges;
    fork
      axi.write(REG_OWN_ID, 32'h5A, 4'hF, write_response, write_aborted);
      axi.read(REG_SCALE, value, read_response, read_aborted);
    join
    note($sformatf("first write and read taken %0d and %0d AXI edges after the AXI reset",
                   axi.aw_edge - release_edges, axi.ar_edge - release_edges));
    if (write_aborted || read_aborted || write_response != RESP_OKAY || read_response != RESP_OKAY)
      fail("first transfers after the AXI reset failed");
    if (axi.aw_edge - release_edges > 5 || axi.ar_edge - release_edges > 5)
      fail("awready or arready not high within 5 AXI edges of the AXI reset's release");
    if (value != SCALE_RESET)
      fail($sformatf("SCALE reads %h after the AXI reset", value));
    reg_expect(REG_OWN_ID, 32'h5A, '1, " (OWN_ID written after the AXI reset)");
    reg_expect(REG_BLOCK_COUNT, 0, '1, " (BLOCK_COUNT after the AXI reset)");
    reg_expect(REG_ERROR, 0, '1, " (ERROR after the AXI reset)");
    reg_expect(REG_STATUS, 32'h1, 32'h13, " (STATUS of the running pass after the AXI reset)");
    reg_read(REG_BLOCKS_DONE, value);
    if (value[15:0] < 1)
      fail("BLOCKS_DONE cleared by the AXI reset");
    check_lost_count("after the AXI reset in mid-pass", 1'b1);

    // the pass ends with the settings that it latched
    finish_pass(item, "pass across an AXI reset");

    // a core event during an AXI reset is not recorded
    begin
      ring_message stray = new();
      stray.flits.push_back(payload_flit(128'h55));
      fork
        axi_reset(40);
        begin
          step(6);
          upstream.push(stray);
        end
      join
      lost_count_after_release("an AXI reset", 2, 5);
      wait_link_drained("stray flit during the AXI reset", 200);
      check_error('0, '0, "event during the AXI reset");
    end

    clear_in_axi_reset();
  endtask

  // RDATA bit 0 stays clear while ARADDR is at word 0, through a number of core cycles
  task automatic rdata_bit0_stays_clear(int cycles, string what);
    bit seen = 1'b0;
    repeat (cycles) begin
      step();
      if (axi_rdata[0] && !seen)
        fail($sformatf("RDATA bit 0 set %s, with ARADDR %h", what, axi_araddr));
      seen |= axi_rdata[0];
    end
  endtask

  // A clearing write offered during an AXI reset, reads around it, and a write taken just before one
  task automatic clear_in_axi_reset();
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    bit taken;

    note("clearing write of LOST_COUNT offered during an AXI reset, with ARADDR at word 0");
    expect_lost_exact(2, "before the AXI reset with a clearing write");
    fork
      axi_reset(2 * AXI_RESET_CYCLES);
      begin
        step(4);
        axi.offer_during_reset(REG_LOST_COUNT, 4'hF, REG_ID, 2 * AXI_RESET_CYCLES - 8, taken);
      end
      rdata_bit0_stays_clear(2 * AXI_RESET_CYCLES, "during the AXI reset");
    join
    if (taken)
      fail("a channel was taken while the AXI reset held the readies low");
    if (axi_araddr != REG_ID)
      fail("ARADDR left word 0 before the reset's release");
    rdata_bit0_stays_clear(16, "after the AXI reset, before any read");
    axi.read_held(REG_LOST_COUNT, REG_ID, 8, value, response, aborted);
    if (aborted || response != RESP_OKAY || value != 2)
      fail($sformatf("LOST_COUNT read after a clearing write offered in the AXI reset returned %0d, expected 2", value));
    rdata_bit0_stays_clear(8, "after the read of LOST_COUNT");
    reg_expect(REG_ID, ID_VALUE, '1, " (ID after the AXI reset)");

    // a clearing write taken before the reset acts clears once, and its response is dropped
    note("clearing write taken just before an AXI reset");
    lose_stats(1, "count before the write ahead of the AXI reset");
    expect_lost_exact(3, "three lost STATS");
    begin
      int clears_before = lost_clears.size();
      fork
        axi.write_placed(REG_LOST_COUNT, 32'h0, 4'h1, 0, 0, 4, 12'h000, 4'h0, response, aborted);
        begin
          while (lost_clears.size() == clears_before)
            step();
          #0.1;
          axi_reset(AXI_RESET_CYCLES);
        end
      join
      if (!aborted)
        fail("the response of a write taken just before an AXI reset was not dropped");
    end
    wait_link_up("after the AXI reset that dropped a clearing write's response");
    expect_lost_exact(0, "after a clearing write taken just before an AXI reset");
    lose_stats(1, "lost STATS after the AXI reset");
    expect_lost_exact(1, "one lost STATS after the write taken before the AXI reset");
    check_error(32'h1 << ERROR_STATS_LOST, 32'h1 << ERROR_STATS_LOST, "clears around AXI resets");
    check_lost_due("clears around AXI resets");
  endtask

  // CTRL.START against an AXI reset, a core reset or both, at every cycle offset
  task automatic start_sweep();
    logic [63:0] beats[$];
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    string kinds[3] = '{"AXI", "core", "both"};
    empty_pass_beats(beats);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -4; offset <= 10; offset++) begin
        int passes;
        longint launch;
        reg_write(REG_BLOCK_COUNT, 0);
        reg_write(REG_ERROR, 32'h7F);
        statistics.expect_pass(beats);
        passes_before = statistics.passes_done;
        axi.wait_launch();
        launch = cycle + 2;
        fork
          axi.write(REG_CTRL, 32'h1, 4'hF, response, aborted);
          begin
            step(2 + offset);
            if (kind != 0) begin
              rst_n = 1'b0;
              core_reset_start = cycle;
            end
            fork
              if (kind != 1)
                axi_reset(AXI_RESET_CYCLES);
              if (kind != 0) begin
                step(3);
                statistics.forget_pass();
                step(CORE_RESET_CYCLES - 3);
                release_core();
              end
            join
          end
        join
        // a pass that computes no block ends within about 400 cycles
        step(kind == 0 && offset >= 2 ? 50 : 600);
        if (kind == 0 && offset >= 2)
          wait_pass_end($sformatf("START with an AXI reset at offset %0d", offset), 2000);
        passes = statistics.passes_done - passes_before;
        reg_read(REG_ERROR, value);
        if (verbose > 0)
          note($sformatf("START against %s reset at offset %0d: %0d passes, ERROR %h", kinds[kind], offset, passes, value));
        case (kind)
          0: begin
            if (passes != (offset >= 2 ? 1 : 0))
              fail($sformatf("START with an AXI reset at offset %0d ran %0d passes", offset, passes));
            if (value != 0)
              fail($sformatf("ERROR %h after START with an AXI reset at offset %0d", value, offset));
          end
          1: begin
            if (passes != 0)
              fail($sformatf("START with a core reset at offset %0d ran %0d passes", offset, passes));
            if (offset <= 1 && !value[ERROR_START_REJECTED])
              fail($sformatf("START taken while the core was in reset (offset %0d) not rejected (ERROR %h)", offset, value));
            if (offset == 2 && !value[ERROR_START_REJECTED] && !value[ERROR_CORE_RESET])
              fail($sformatf("START that met the core reset at offset %0d left no trace in ERROR", offset));
            if (offset >= 3 && (!value[ERROR_CORE_RESET] || value[ERROR_START_REJECTED]))
              fail($sformatf("pass ended by the core reset at offset %0d: ERROR %h", offset, value));
            if ((value & ~((32'h1 << ERROR_START_REJECTED) | (32'h1 << ERROR_CORE_RESET))) != 0)
              fail($sformatf("ERROR %h after START with a core reset at offset %0d", value, offset));
          end
          default: begin
            if (passes != 0)
              fail($sformatf("START with both resets at offset %0d ran %0d passes", offset, passes));
            if ((value & ~(32'h1 << ERROR_CORE_RESET)) != 0)
              fail($sformatf("ERROR %h after START with both resets at offset %0d", value, offset));
          end
        endcase
        reg_expect(REG_STATUS, 32'h0E, 32'h1F, $sformatf(" (STATUS after START against a %s reset at offset %0d)", kinds[kind], offset));
        if (kind != 0)
          wait_link_up("after a reset of the sweep");
      end
    end

    // a plain START still gives one pass
    reg_write(REG_ERROR, 32'h7F);
    statistics.expect_pass(beats);
    passes_before = statistics.passes_done;
    reg_write(REG_CTRL, 32'h1);
    wait_pass_end("START after the sweep", 2000);
    check_error('0, '0, "START after the sweep");
  endtask

  // An error event against an AXI reset at every cycle offset
  task automatic event_sweep();
    logic [31:0] value;
    for (int offset = -24; offset <= 8; offset++) begin
      ring_message stray = new();
      longint sent_at;
      stray.flits.push_back(payload_flit(128'h99));
      reg_write(REG_ERROR, 32'h7F);
      axi.wait_launch();
      fork
        begin
          if (offset < 0)
            step(-offset);
          axi_reset(AXI_RESET_CYCLES);
        end
        begin
          if (offset > 0)
            step(offset);
          upstream.push(stray);
          while (stray.sent == 0)
            step();
          sent_at = cycle;
        end
      join
      step(40);
      reg_read(REG_ERROR, value);
      if (verbose > 0)
        note($sformatf("stray flit %0d cycles after the AXI reset's release: ERROR %h", sent_at - axi_release, value));
      if (sent_at >= axi_release + 4 && !value[ERROR_UNEXPECTED])
        fail($sformatf("event %0d cycles after the AXI reset's release not recorded", sent_at - axi_release));
      if ((value & ~(32'h1 << ERROR_UNEXPECTED)) != 0)
        fail($sformatf("ERROR %h after an event near an AXI reset", value));
    end
    reg_write(REG_ERROR, 32'h7F);
  endtask

  // Both resets at their minimum lengths, alone and together, from a random start
  task automatic test_reset_lengths();
    shard_case item = read_case("basic");
    logic [31:0] value;
    startup(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    reg_expect(REG_ID, ID_VALUE, '1, " (ID)");
    reg_expect(REG_SCALE, SCALE_RESET, '1, " (SCALE)");
    reg_expect(REG_ERROR, 0, '1, " (ERROR)");
    configure(item);
    load_rows(item.local_beats);

    // AXI reset alone in mid-pass and mid-traffic
    start_pass(item);
    wait_inside_block(1, 100);
    traffic_on = 1'b1;
    fork
      axi_traffic(item.block_count);
    join_none
    step(9);
    note("AXI reset alone at its minimum length");
    axi_reset(AXI_RESET_CYCLES);
    step(20);
    traffic_on = 1'b0;
    step(30);
    reg_expect(REG_SCALE, SCALE_RESET, '1, " (SCALE after the AXI reset)");
    reg_expect(REG_OWN_ID, 0, '1, " (OWN_ID after the AXI reset)");
    finish_pass(item, "pass across a minimum AXI reset");

    // core reset alone in mid-pass
    configure(item);
    start_pass(item);
    wait_inside_block(1, 300);
    note("core reset alone at its minimum length");
    fork
      core_reset(CORE_RESET_CYCLES);
      forget_shard_state();
    join
    upstream.flush();
    check_error(32'h1 << ERROR_CORE_RESET, 32'h1 << ERROR_CORE_RESET, "minimum core reset in a pass");
    wait_link_up("after the minimum core reset");

    // both together in mid-pass
    load_rows(item.local_beats);
    configure(item);
    start_pass(item);
    wait_inside_block(1, 300);
    note("both resets together at their minimum lengths");
    fork
      core_reset(CORE_RESET_CYCLES);
      axi_reset(AXI_RESET_CYCLES);
      forget_shard_state();
    join
    upstream.flush();
    lost_count_after_release("both resets", 0, 2);
    check_error('0, 32'h1 << ERROR_CORE_RESET, "both resets in a pass");
    reg_expect(REG_OWN_ID, 0, '1, " (OWN_ID after both resets)");
    wait_link_up("after both resets");

    // the case again
    load_rows(item.local_beats);
    configure(item);
    start_pass(item);
    finish_pass(item, "pass after the sweeps");
  endtask

  // Events that cross between the domains at this run's phase, also against each reset
  task automatic test_phases();
    startup(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    register_checks();
    clear_cases();
    crossing_events();
    note("START against each reset at every offset");
    start_sweep();
    note("error event against the AXI reset at every offset");
    event_sweep();
  endtask

  // New rows between passes, offered while the first pass ends
  task automatic test_reload();
    shard_case first = read_case("basic");
    shard_case second = read_case("special");
    shard_case third;
    shard_case fourth;
    startup(40, 40);
    configure(first);
    load_rows(first.local_beats);
    start_pass(first);
    step(500);
    note("rows of the next pass offered during the pass");
    loader.first_taken_cycle = -1;
    foreach (second.local_beats[i])
      loader.push(second.local_beats[i]);
    finish_pass(first, "first pass");
    while (loader.beats.size() > 0)
      step();
    if (loader.first_taken_cycle <= statistics.last_beat_cycle)
      fail("a load beat was taken before the pass had returned its statistics");
    step(4);
    reg_expect(REG_LOAD_COUNT, 0, 32'h3FF, " (LOAD_COUNT after the reload)");
    configure(second);
    start_pass(second);
    finish_pass(second, "second pass with new rows");

    // SCALE with exponent 255, and merged sums that saturate
    third = read_case("saturate");
    load_rows(third.local_beats);
    configure(third);
    start_pass(third);
    finish_pass(third, "pass with saturating scores");

    // columns whose every score is 0xFF7FFFFF, which ties with the empty pair that starts the chain
    fourth = read_case("lowest");
    load_rows(fourth.local_beats);
    configure(fourth);
    start_pass(fourth);
    finish_pass(fourth, "pass with columns at the lowest value");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("monitors_from=%d", monitors_from));
    void'($value$plusargs("stats_delay=%d", upstream.stats_delay));
    phase = phase % 2;
    note($sformatf("test %s, clk_div_en phase %0d", test_name, phase));

    // Assert both resets just after time zero. A reset that is low from the start has no falling
    // edge, so from a random start state the asynchronous clears would wait for a clock edge.
    #0.01;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    case (test_name)
      "workload": test_case_pass("workload", 1'b0, 1'b1);
      "late_stats": test_case_pass("late_stats", 1'b0, 1'b1);
      "basic": test_case_pass("basic", 1'b1, 1'b0);
      "forward": test_case_pass("forward", 1'b0, 1'b0);
      "stat_stall": test_case_pass("special", 1'b1, 1'b0);
      "core_reset": test_core_reset();
      "link_reset": test_link_reset();
      "axi_reset": test_axi_reset();
      "phases": test_phases();
      "reset_lengths": test_reset_lengths();
      "reload": test_reload();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    step(10);
    if (passthrough.checked == 0)
      fail("the pass-through bus was never checked");
    note($sformatf("pass-through: %0d cycles checked", passthrough.checked));
    note($sformatf("LOST_COUNT: %0d own lost STATS, %0d reads and %0d reads of ERROR judged", lost_all.size(),
                   lost_reads_checked, error_reads_checked));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

endmodule
