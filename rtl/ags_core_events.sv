// Core events held for the AXI domain
module ags_core_events #(
  parameter int EVENTS = 6,
  parameter int COUNTED = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              axi_edge_next,
  input  logic [EVENTS-1:0] events,
  input  logic              b_pending,
  input  logic              clear_held,
  output logic [EVENTS-1:0] pending,
  output logic [15:0]       count
);

  // Register the pulses where they converge
  logic [EVENTS-1:0] events_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_seen <= '0;
    end else begin
      events_seen <= events;
    end
  end

  // Keep each event until an AXI edge has sampled it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (axi_edge_next) begin
      pending <= events_seen;
    end else begin
      pending <= pending | events_seen;
    end
  end

  // Clear the count once for each write that sets it to zero
  // The write's response flag rises on the AXI edge that took the write. Its copy one core cycle
  // later marks the rise, so the clear is high for the core cycle that follows that edge. The
  // flag and the held address come from AXI registers, never from the ports, so the path is a
  // single core cycle.
  logic b_pending_delayed;
  logic clear;

  always_ff @(posedge clk) begin
    b_pending_delayed <= b_pending;
  end

  assign clear = b_pending && !b_pending_delayed && clear_held;

  // Count one kind of event, saturating at all ones. The count steps on the cycle after the event,
  // as pending does, so an AXI read that sees the event's error bit also sees the count.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 16'd0;
    end else if (events_seen[COUNTED] && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
