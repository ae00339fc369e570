// LOST_COUNT counter bench
module tb_core_events_count;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int EVENTS = 6;
  localparam int COUNTED = 3;
  localparam int TOP = 65535;
  // Long enough to fill the counter from zero and then hold it at the top for a while
  localparam int HELD_CYCLES = TOP + 200;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              axi_edge_next = 1'b0;
  logic [EVENTS-1:0] events = '0;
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
    .pending       (pending),
    .count         (count)
  );

  always #1 clk = ~clk;

  // Reference: the event is registered once, and the count steps on the next edge
  int errors = 0;
  longint cycle = 0;
  logic event_seen = 1'b0;
  int expected = 0;
  int steps = 0;
  int saturated_cycles = 0;
  logic [15:0] count_before = '0;
  logic reset_edge = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_edge <= !rst_n;
    if (!rst_n) begin
      event_seen <= 1'b0;
      expected <= 0;
    end else begin
      event_seen <= events[COUNTED];
      if (event_seen && expected < TOP)
        expected <= expected + 1;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Compare before the inputs move, half a cycle after each edge
  always @(negedge clk) begin
    if (count !== 16'(expected))
      fail($sformatf("count is %0d, expected %0d", count, expected));
    if (count != count_before) begin
      steps++;
      if (!reset_edge && count != count_before + 16'd1)
        fail($sformatf("count went from %0d to %0d in one cycle", count_before, count));
      if (!reset_edge && !pending[COUNTED])
        fail($sformatf("count stepped to %0d without the pending bit of its event", count));
    end
    if (count == 16'hFFFF)
      saturated_cycles++;
    count_before = count;
  end

  // Divider phase for the pending logic, every second cycle
  always @(negedge clk)
    axi_edge_next <= !axi_edge_next;

  task automatic cycles(int number);
    repeat (number) @(negedge clk);
  endtask

  // Random pulses on every event, the counted one at the given share
  task automatic random_events(int number, int percent);
    repeat (number) begin
      @(negedge clk);
      events = EVENTS'($urandom);
      events[COUNTED] = $urandom_range(99) < percent;
    end
    @(negedge clk);
    events = '0;
  endtask

  task automatic expect_count(int wanted, string what);
    if (count !== 16'(wanted))
      fail($sformatf("%s: count is %0d, expected %0d", what, count, wanted));
    $display("cycle %0d: %s, count %0d", cycle, what, count);
  endtask

  initial begin
    int start_steps;

    // Hold the reset with the counted event high
    events[COUNTED] = 1'b1;
    cycles(6);
    expect_count(0, "in reset with the event high");
    @(negedge clk);
    events = '0;
    rst_n = 1'b1;
    cycles(4);
    expect_count(0, "after the release");

    // Single pulses, then pulses in consecutive cycles
    for (int gap = 0; gap < 4; gap++) begin
      @(negedge clk);
      events[COUNTED] = 1'b1;
      @(negedge clk);
      events[COUNTED] = 1'b0;
      cycles(gap);
    end
    cycles(3);
    expect_count(4, "after four single pulses");
    @(negedge clk);
    events[COUNTED] = 1'b1;
    cycles(10);
    events[COUNTED] = 1'b0;
    cycles(3);
    expect_count(14, "after ten pulses in a row");

    // Random traffic on every event
    random_events(3000, 40);
    cycles(3);
    expect_count(expected, "after random events");

    // Counted event high until the counter has been full for a while
    start_steps = expected;
    $display("cycle %0d: counted event high for %0d cycles from %0d", cycle, HELD_CYCLES, count);
    @(negedge clk);
    events[COUNTED] = 1'b1;
    cycles(HELD_CYCLES);
    expect_count(TOP, "with the event still high");
    if (saturated_cycles < HELD_CYCLES - (TOP - start_steps) - 4)
      fail($sformatf("count held at its top for only %0d cycles", saturated_cycles));
    events[COUNTED] = 1'b0;
    cycles(20);
    expect_count(TOP, "after the event falls");
    random_events(500, 50);
    cycles(3);
    expect_count(TOP, "after random events at the top");

    // Core reset clears it, and counting starts again from zero
    @(negedge clk);
    events[COUNTED] = 1'b1;
    rst_n = 1'b0;
    @(negedge clk);
    expect_count(0, "one cycle into a core reset");
    cycles(3);
    rst_n = 1'b1;
    cycles(2);
    expect_count(1, "two cycles after a release with the event high");
    events[COUNTED] = 1'b0;
    cycles(3);
    expect_count(2, "after the event falls");

    // Reset of one cycle in the middle of pulses
    random_events(200, 50);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    cycles(3);
    expect_count(0, "after a reset of one cycle");
    random_events(300, 30);
    cycles(3);
    expect_count(expected, "after random events");

    $display("cycle %0d: %0d count changes checked, %0d cycles at the top", cycle, steps, saturated_cycles);
    if (errors == 0)
      $display("COUNTER PASS");
    else
      $error("COUNTER FAIL: %0d errors", errors);
    $finish;
  end

endmodule
