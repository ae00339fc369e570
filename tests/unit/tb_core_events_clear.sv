// LOST_COUNT clear bench
module tb_core_events_clear;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int EVENTS = 6;
  localparam int COUNTED = 3;
  localparam int TOP = 65535;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              axi_edge_next = 1'b0;
  logic [EVENTS-1:0] events = '0;
  logic              b_pending = 1'b0;
  logic              clear_held = 1'b0;
  logic [EVENTS-1:0] pending;
  logic [15:0]       count;

  ags_core_events #(
    .EVENTS  (EVENTS),
    .COUNTED (COUNTED)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_edge_next (axi_edge_next),
    .events        (events),
    .b_pending     (b_pending),
    .clear_held    (clear_held),
    .pending       (pending),
    .count         (count)
  );

  always #1 clk = ~clk;

  // Reference: the event is registered once and steps the count on the next edge. A clear is high
  // in the core cycle after the AXI edge on which b_pending rose, with the held write a clearing one,
  // and zeroes the count on the next edge, so the step due on that edge is dropped.
  int errors = 0;
  longint cycle = 0;
  logic event_seen = 1'b0;
  logic pending_before = 1'b0;
  logic axi_edge_last = 1'b0;
  int expected = 0;
  int clears = 0;
  int dropped = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    axi_edge_last <= axi_edge_next;
    pending_before <= b_pending;
    if (!rst_n) begin
      event_seen <= 1'b0;
      expected <= 0;
    end else begin
      event_seen <= events[COUNTED];
      if (b_pending && !pending_before && clear_held) begin
        expected <= 0;
        clears <= clears + 1;
        if (event_seen)
          dropped <= dropped + 1;
      end else if (event_seen && expected < TOP) begin
        expected <= expected + 1;
      end
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Compare in every cycle, half a cycle after each edge
  always @(negedge clk) begin
    if (count !== 16'(expected))
      fail($sformatf("count is %0d, expected %0d", count, expected));
  end

  // AXI clock phase, every second cycle
  always @(negedge clk)
    axi_edge_next <= !axi_edge_next;

  task automatic cycles(int number);
    repeat (number) @(negedge clk);
  endtask

  // Wait for the negedge in the core cycle that an AXI edge starts
  task automatic to_axi_cycle();
    do @(negedge clk); while (!axi_edge_last);
  endtask

  task automatic pulses(int number);
    repeat (number) begin
      @(negedge clk);
      events[COUNTED] = 1'b1;
      @(negedge clk);
      events[COUNTED] = 1'b0;
    end
    cycles(3);
  endtask

  task automatic expect_count(int wanted, string what);
    if (count !== 16'(wanted))
      fail($sformatf("%s: count is %0d, expected %0d", what, count, wanted));
    $display("cycle %0d: %s, count %0d", cycle, what, count);
  endtask

  // A clearing write taken on an AXI edge E, its response handshaken after held AXI cycles, and a
  // one-cycle pulse in core cycle E - offset; returns with the flag low for one AXI cycle
  task automatic clear_with_pulse(int offset, int held, bit clearing = 1'b1);
    longint edge_taken;
    to_axi_cycle();
    edge_taken = cycle + 2 + 2 * (((offset > 0 ? offset : 0) + 1) / 2);
    fork
      begin
        while (cycle < edge_taken - offset)
          @(negedge clk);
        events[COUNTED] = 1'b1;
        @(negedge clk);
        events[COUNTED] = 1'b0;
      end
      begin
        while (cycle < edge_taken)
          @(negedge clk);
        clear_held = clearing;
        b_pending = 1'b1;
        repeat (2 * held) @(negedge clk);
        b_pending = 1'b0;
      end
    join
    to_axi_cycle();
    clear_held = $urandom_range(1);
    cycles(4);
  endtask

  // Random writes on the AXI side and random pulses, as long as asked
  task automatic random_traffic(int number, int event_percent, int write_percent);
    repeat (number) begin
      @(negedge clk);
      events = EVENTS'($urandom);
      events[COUNTED] = $urandom_range(99) < event_percent;
      if (axi_edge_last) begin
        if (b_pending) begin
          b_pending = $urandom_range(1);
        end else if (!pending_before && $urandom_range(99) < write_percent) begin
          b_pending = 1'b1;
          clear_held = $urandom_range(3) != 0;
        end else begin
          clear_held = $urandom_range(1);
        end
      end
    end
    @(negedge clk);
    events = '0;
    if (b_pending) begin
      to_axi_cycle();
      b_pending = 1'b0;
    end
    cycles(4);
  endtask

  initial begin
    int clears_before;

    // Release with the flag low, since its delayed copy has no reset
    cycles(6);
    rst_n = 1'b1;
    cycles(4);
    expect_count(0, "after the release");

    // A pulse in each cycle from E-3 to E+2 against a clear taken on E, with the response taken
    // after one and after three AXI cycles
    for (int held = 1; held <= 3; held += 2) begin
      for (int offset = 3; offset >= -2; offset--) begin
        pulses(5);
        clear_with_pulse(offset, held);
        expect_count(offset >= 1 ? 0 : 1, $sformatf("pulse in cycle E%s%0d, response after %0d AXI cycles",
                                                   offset > 0 ? "-" : "+", offset > 0 ? offset : -offset, held));
      end
    end

    // A write that is no clear, and a response held for 20 AXI cycles that clears once
    pulses(3);
    clear_with_pulse(1, 1, 1'b0);
    expect_count(5, "a write that does not clear");
    clear_with_pulse(-3, 20);
    expect_count(1, "a response held for 20 AXI cycles");
    pulses(4);
    expect_count(5, "pulses after the held response");

    // Counts with bit 8 and with bit 15 set
    @(negedge clk);
    events[COUNTED] = 1'b1;
    cycles(506);
    events[COUNTED] = 1'b0;
    cycles(3);
    expect_count(511, "count with bits 8 to 0 set");
    clear_with_pulse(3, 1);
    expect_count(0, "clear of 511");
    @(negedge clk);
    events[COUNTED] = 1'b1;
    cycles(32768);
    events[COUNTED] = 1'b0;
    cycles(3);
    expect_count(32768, "count with bit 15 alone set");
    clear_with_pulse(3, 1);
    expect_count(0, "clear of 32,768");

    // At the top: held there, cleared, and counting again from zero
    @(negedge clk);
    events[COUNTED] = 1'b1;
    cycles(TOP + 100);
    events[COUNTED] = 1'b0;
    cycles(3);
    expect_count(TOP, "saturated");
    clear_with_pulse(3, 1);
    expect_count(0, "clear at the top");
    pulses(3);
    expect_count(3, "counting again from zero after the top");

    // A clear with the event high throughout, at the top
    @(negedge clk);
    events[COUNTED] = 1'b1;
    cycles(TOP + 10);
    expect_count(TOP, "saturated with the event high");
    clears_before = clears;
    to_axi_cycle();
    clear_held = 1'b1;
    b_pending = 1'b1;
    cycles(2);
    b_pending = 1'b0;
    cycles(7);
    events[COUNTED] = 1'b0;
    cycles(3);
    if (clears != clears_before + 1)
      fail($sformatf("%0d clears with the event high, expected one", clears - clears_before));
    expect_count(9, "nine steps after a clear at the top with the event high");

    // Core reset and clear together
    pulses(4);
    @(negedge clk);
    rst_n = 1'b0;
    clear_with_pulse(0, 1);
    rst_n = 1'b1;
    cycles(3);
    expect_count(0, "clear during a core reset");
    pulses(2);
    expect_count(2, "after the core reset");

    // Random writes and pulses, then random ones near the top
    random_traffic(20000, 30, 10);
    expect_count(expected, "after random writes and pulses");

    $display("cycle %0d: %0d clears, %0d of them with a step dropped", cycle, clears, dropped);
    if (clears < 20 || dropped == 0)
      fail("too few clears, or none with a step dropped");
    if (errors == 0)
      $display("COUNTER PASS");
    else
      $error("COUNTER FAIL: %0d errors", errors);
    $finish;
  end

endmodule
