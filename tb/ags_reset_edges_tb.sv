// Core reset edge testbench

module ags_reset_edges_tb;
  import ags_tb_pkg::*;
  import ags_tb_case_pkg::*;

  localparam int LANES = 8;
  localparam int N_SCAN = 10;
  localparam int MAX_FLITS = 32768;
  localparam int MAX_OUT_LINES = 9 * 512;
  localparam int CORE_RESET_CYCLES = 32;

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
  longint watchdog_cycles = 60000;
  string test_name = "load_edge";
  string case_root = "tests/cases";
  string case_name = "basic";
  string preload_name = "workload";
  // core edges between the last load beat and the edge before which rst_n falls
  int reset_delay = 0;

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

  // Core edges that take a load beat or a CTRL.START write, numbered as cycle counts them. The
  // ports are sampled before the edge's own updates, as the shard samples them.
  int load_takes = 0;
  longint last_load_edge = -1;
  int start_takes = 0;
  longint last_start_edge = -1;

  always @(posedge clk) begin
    cycle++;
    if (load_valid && load_ready) begin
      load_takes++;
      last_load_edge = cycle;
    end
    if (axi_edge_next && axi_rst_n && axi_awvalid && axi_awready && axi_wvalid && axi_wready
        && axi_awaddr == REG_CTRL && axi_wstrb[0] && axi_wdata[0]) begin
      start_takes++;
      last_start_edge = cycle;
    end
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

  // Helpers

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    bit aborted;
    axi.write(address, value, strobes, response, aborted);
    if (aborted)
      fail($sformatf("AXI write of %h to %h aborted", value, address));
    else if (response != RESP_OKAY)
      fail($sformatf("AXI write to %h answered %0d", address, response));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    bit aborted;
    axi.read(address, value, response, aborted);
    if (aborted)
      fail($sformatf("AXI read of %h aborted", address));
    else if (response != RESP_OKAY)
      fail($sformatf("AXI read of %h answered %0d", address, response));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] wanted, logic [31:0] mask = '1, string what = "");
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (wanted & mask))
      fail($sformatf("register %h%s reads %h, expected %h under mask %h", address, what, value, wanted, mask));
  endtask

  // Whether core edge at is an axi_clk edge, asked at a negedge
  function automatic bit axi_edge_at(longint at);
    longint next_edge = axi_edge_next ? cycle + 1 : cycle + 2;
    return ((at - next_edge) % 2) == 0;
  endfunction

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

  task automatic configure(shard_case item);
    reg_write(REG_OWN_ID, item.own_id);
    reg_write(REG_SCALE, item.scale);
    reg_write(REG_BLOCK_COUNT, item.block_count);
    reg_expect(REG_OWN_ID, item.own_id, 32'hFF, " (OWN_ID)");
    reg_expect(REG_SCALE, item.scale, '1, " (SCALE)");
    reg_expect(REG_BLOCK_COUNT, item.block_count, 32'hFFFF, " (BLOCK_COUNT)");
  endtask

  task automatic load_rows(logic [127:0] beats[$]);
    int taken_before = loader.beats_taken;
    longint start = cycle;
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
      end
      begin
        step(core_cycles);
        rst_n = 1'b1;
        core_release = cycle;
        upstream.leave_reset();
        downstream.leave_reset();
      end
      begin
        step(3);
        monitors_on = 1'b1;
      end
    join
    note($sformatf("resets released: core after %0d cycles, AXI after %0d, clk_div_en phase %0d", core_cycles, axi_cycles, phase));
    wait_link_up("start");
    reg_expect(REG_STATUS, 32'h0000_000E, 32'h1F, " (STATUS after reset)");
  endtask

  task automatic release_core();
    rst_n = 1'b1;
    core_release = cycle;
  endtask

  // Sticky errors: the bits that must and may be set, then a clear
  task automatic check_error(logic [31:0] must, logic [31:0] may, string what);
    logic [31:0] value;
    reg_read(REG_ERROR, value);
    if ((value & must) != must || (value & ~may & 32'h7F) != 0)
      fail($sformatf("%s: ERROR reads %h, expected the bits %h and no others than %h", what, value, must, may));
    if (value[31:7] != 0)
      fail($sformatf("%s: ERROR reads %h with bits above 6", what, value));
    reg_write(REG_ERROR, value);
    reg_expect(REG_ERROR, 32'h0, '1, " (ERROR after clearing)");
  endtask

  // Pass checks

  int passes_before = 0;
  int pass_expected_cuts = 0;

  // Expectations, START, the case's messages upstream, and a check that the pass runs
  task automatic start_pass(shard_case item);
    ring_message copies[$];
    logic [31:0] status;
    scoreboard_clear();
    foreach (item.out_stats[i])
      expect_stats(item.out_stats[i].copy());
    statistics.expect_pass(item.stat_beats);
    passes_before = statistics.passes_done;
    reg_read(REG_CUT_COUNT, status);
    pass_expected_cuts = status[15:0] + item.cut_count;
    reg_write(REG_CTRL, 32'h1);
    step(2);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUSY])
      fail($sformatf("STATUS.BUSY low after CTRL.START (STATUS %h)", status));
    item.copy_messages(copies);
    foreach (copies[i])
      upstream.push(copies[i]);
    note($sformatf("pass of case %s started", item.name));
  endtask

  task automatic wait_pass_end(string what, int limit);
    longint start = cycle;
    while (statistics.passes_done == passes_before) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: statistics not returned after %0d cycles (%0d beats of the pass)", what, limit, statistics.pass_beats));
        return;
      end
    end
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

  task automatic finish_pass(shard_case item, string what);
    int limit = 4000 + 3000 * (item.block_messages + 2);
    wait_pass_end(what, limit);
    wait_link_drained(what, limit);
    step(10);
    reg_expect(REG_STATUS, 32'h0000_000E, 32'h1F, {" (STATUS after ", what, ")"});
    reg_expect(REG_BLOCKS_DONE, item.block_count, 32'hFFFF, " (BLOCKS_DONE)");
    reg_expect(REG_CUT_COUNT, pass_expected_cuts, 32'hFFFF, " (CUT_COUNT)");
    check_error(item.must_error, item.may_error, what);
    note($sformatf("%s: pass finished, %0d merged STATS and %0d forwarded messages checked, %0d records", what,
                   merged_received, forwarded_received, STAT_BEATS / 2));
  endtask

  // Beats of a pass that computed no block
  function automatic void empty_pass_beats(ref logic [63:0] beats[$]);
    beats.delete();
    for (int row = 0; row < 32; row++) begin
      beats.push_back({32'h0, 32'hFF80_0000});
      beats.push_back(64'(row) << 40);
    end
  endfunction

  // Tests

  // A core reset just after the last beat of a load, then a pass on the rows as loaded. The rows
  // of another case are loaded first, so a beat that never reaches its SRAM leaves other data there
  // whatever the SRAM held at the start.
  task automatic test_load_edge();
    shard_case item;
    shard_case preload;
    int takes_before;
    longint start;
    longint last_edge;
    int errors_before;

    startup(40, 40);
    item = read_case(case_name);
    preload = read_case(preload_name);
    if (preload.local_beats[LOAD_BEATS - 1] == item.local_beats[LOAD_BEATS - 1])
      fail($sformatf("cases %s and %s have the same last load beat, so a lost write would not show", preload_name, case_name));
    check_error('0, '0, "after the first reset");
    load_rows(preload.local_beats);
    note($sformatf("rows of case %s loaded", preload_name));

    // rows of the case with load_valid held high to the last beat
    takes_before = load_takes;
    start = cycle;
    foreach (item.local_beats[i])
      loader.push(item.local_beats[i]);
    while (load_takes - takes_before < LOAD_BEATS) begin
      step();
      if (cycle - start > 4 * LOAD_BEATS) begin
        fail($sformatf("load stalled after %0d of %0d beats", load_takes - takes_before, LOAD_BEATS));
        return;
      end
    end
    last_edge = last_load_edge;
    if (last_edge != cycle)
      fail($sformatf("last load beat taken on edge %0d, seen only after edge %0d", last_edge, cycle));
    if (last_edge - start > LOAD_BEATS + 8)
      fail($sformatf("load of %0d beats took %0d cycles, so load_valid or load_ready fell", LOAD_BEATS, last_edge - start));

    // rst_n falls between edges N + reset_delay and N + reset_delay + 1
    step(reset_delay);
    rst_n = 1'b0;
    core_reset_start = cycle;
    note($sformatf("load_edge: beat %0d taken on core edge N = %0d, rst_n falls between edges N+%0d and N+%0d",
                   LOAD_BEATS - 1, last_edge, cycle - last_edge, cycle - last_edge + 1));
    step(CORE_RESET_CYCLES);
    release_core();
    step(50);
    if (load_takes - takes_before != LOAD_BEATS)
      fail($sformatf("%0d load beats taken, expected %0d", load_takes - takes_before, LOAD_BEATS));

    // LOAD_COUNT counts from the core reset
    reg_expect(REG_LOAD_COUNT, 0, 32'h3FF, " (LOAD_COUNT after the core reset)");
    check_error(32'h1 << ERROR_CORE_RESET, 32'h1 << ERROR_CORE_RESET, "core reset after the load");
    wait_link_up("after the core reset");

    // one pass on the rows as loaded
    errors_before = errors;
    configure(item);
    start_pass(item);
    finish_pass(item, $sformatf("case %s after a core reset %0d edges after the last load beat", case_name, reset_delay));
    note($sformatf("load_edge: merged STATS and row records of case %s %s", case_name,
                   errors == errors_before ? "exact" : "WRONG"));
  endtask

  // A core reset asserted in core cycle position (0 or 1) of AXI cycle A, the AXI cycle that starts
  // on edge E0, and a CTRL.START write taken relative AXI cycles later. A write taken on AXI edge E
  // belongs to the AXI cycle that ends at E, so a START of AXI cycle A is taken on edge E0 + 2.
  int cases_rejected = 0;
  int cases_lost = 0;

  task automatic reset_start_case(int position, bit with_start, int relative);
    logic [63:0] beats[$];
    logic [31:0] value;
    longint first_edge;
    longint start_edge;
    longint fall;
    int beats_before;
    int passes;
    int starts_before = start_takes;
    string what;
    string outcome;

    reg_write(REG_BLOCK_COUNT, 0);
    reg_write(REG_ERROR, 32'h7F);
    reg_expect(REG_ERROR, 32'h0, '1, " (ERROR before the case)");
    empty_pass_beats(beats);
    statistics.expect_pass(beats);
    passes_before = statistics.passes_done;
    beats_before = statistics.beats_taken;

    // place the AXI cycle far enough ahead for a START two AXI cycles earlier
    first_edge = cycle + 12;
    if (!axi_edge_at(first_edge))
      first_edge++;
    start_edge = first_edge + 2 + 2 * relative;
    fall = first_edge + position;
    what = with_start ? $sformatf("rst_n in core cycle %0d of AXI cycle A, START in A%s", position,
                                  relative == 0 ? "" : $sformatf("%s%0d", relative > 0 ? "+" : "", relative))
                      : $sformatf("rst_n in core cycle %0d of AXI cycle A, no START", position);
    fork
      if (with_start) begin
        while (cycle < start_edge - 3)
          step();
        reg_write(REG_CTRL, 32'h1);
      end
      begin
        while (cycle < fall)
          step();
        rst_n = 1'b0;
        core_reset_start = cycle;
        step(3);
        statistics.forget_pass();
        step(CORE_RESET_CYCLES - 3);
        release_core();
      end
    join

    // the placement happened as planned
    if (with_start && (start_takes != starts_before + 1 || last_start_edge != start_edge))
      fail($sformatf("%s: START taken on edge %0d (%0d taken), placed for %0d", what, last_start_edge,
                     start_takes - starts_before, start_edge));
    if (core_reset_start != fall || !axi_edge_at(first_edge))
      fail($sformatf("%s: rst_n fell after edge %0d, placed after %0d", what, core_reset_start, fall));

    // a pass that computes no block ends within about 400 cycles
    wait_link_up($sformatf("%s: after the core reset", what));
    step(600);
    passes = statistics.passes_done - passes_before;
    reg_read(REG_ERROR, value);
    if (statistics.beats_taken != beats_before)
      fail($sformatf("%s: %0d statistics beats of a pass that the reset ended", what, statistics.beats_taken - beats_before));
    if (passes != 0)
      fail($sformatf("%s: %0d passes ran", what, passes));
    if (!value[ERROR_CORE_RESET])
      fail($sformatf("%s: ERROR.CORE_RESET not set (ERROR %h)", what, value));
    if ((value & ~((32'h1 << ERROR_START_REJECTED) | (32'h1 << ERROR_CORE_RESET))) != 0)
      fail($sformatf("%s: ERROR %h has other bits than START_REJECTED and CORE_RESET", what, value));
    if (!with_start) begin
      outcome = "no pass";
      if (value[ERROR_START_REJECTED])
        fail($sformatf("%s: ERROR.START_REJECTED set without a START (ERROR %h)", what, value));
    end else if (value[ERROR_START_REJECTED]) begin
      outcome = "rejected";
      cases_rejected++;
      if (relative < 0)
        fail($sformatf("%s: START taken before rst_n fell, rejected (ERROR %h)", what, value));
    end else begin
      outcome = "lost";
      cases_lost++;
      if (relative > 0)
        fail($sformatf("%s: START taken in a later AXI cycle of the reset, not rejected (ERROR %h)", what, value));
    end
    note($sformatf("reset_start: %s: rst_n fell after edge %0d, START taken on edge %s: %s, ERROR %h, %0d statistics beats",
                   what, fall, with_start ? $sformatf("%0d", start_edge) : "none", outcome, value,
                   statistics.beats_taken - beats_before));
    reg_expect(REG_STATUS, 32'h0E, 32'h1F, $sformatf(" (STATUS after %s)", what));
    reg_write(REG_ERROR, 32'h7F);

    // a plain START still gives one pass
    statistics.expect_pass(beats);
    passes_before = statistics.passes_done;
    reg_write(REG_CTRL, 32'h1);
    wait_pass_end($sformatf("plain START after %s", what), 2000);
    check_error('0, '0, $sformatf("plain START after %s", what));
  endtask

  task automatic test_reset_start();
    startup(40, 40);
    check_error('0, '0, "after the first reset");
    for (int position = 0; position < 2; position++) begin
      reset_start_case(position, 1'b0, 0);
      for (int relative = -2; relative <= 2; relative++)
        reset_start_case(position, 1'b1, relative);
    end
    note($sformatf("reset_start: clk_div_en phase %0d, %0d STARTs rejected and %0d lost", phase, cases_rejected,
                   cases_lost));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("preload=%s", preload_name));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("reset_delay=%d", reset_delay));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    phase = phase % 2;
    note($sformatf("test %s, clk_div_en phase %0d", test_name, phase));

    // Assert both resets just after time zero, so that the asynchronous clears see a falling edge
    #0.01;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    case (test_name)
      "load_edge": test_load_edge();
      "reset_start": test_reset_start();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    step(10);
    if (passthrough.checked == 0)
      fail("the pass-through bus was never checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
