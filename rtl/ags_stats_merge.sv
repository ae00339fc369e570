// STATS slots and merge
module ags_stats_merge
  import ags_ring_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [FWD_BITS-1:0] forward_control,
  input  logic [127:0]        forward_data,

  input  logic                chain_valid,
  input  logic [63:0]         chain_data,

  input  logic [2:0]          send_index,
  input  logic                send_done,
  output logic                ready,
  output logic [31:0]         header,
  output logic [127:0]        flit,
  output logic                declared_lost,
  output logic [1:0]          lost_ready
);

  localparam int TAG_DEPTH = 16;
  localparam logic [63:0] EMPTY_PAIR = {32'h00000000, 32'hFF800000};

  // Column pairs of tile 7, registered at the east edge
  logic        p7_valid;
  logic [63:0] p7_pair;
  logic        p7_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p7_valid <= 1'b0;
    end else begin
      p7_valid <= chain_valid;
    end
  end

  ags_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (p7_clk)
  );

  always_ff @(posedge p7_clk) begin
    p7_pair <= chain_data;
  end

  // Slot events from the west end
  logic [1:0] open_event;
  logic [1:0] release_event;
  logic [1:0] lost_event;
  logic [1:0] incoming_event;
  logic [1:0] commit_event;
  logic       open_computed;
  logic       incoming_lost;
  logic       slot_flit;
  logic       flit_slot;

  assign open_event = forward_control[FWD_OPEN +: 2];
  assign release_event = forward_control[FWD_RELEASE +: 2];
  assign lost_event = forward_control[FWD_LOST +: 2];
  assign incoming_event = forward_control[FWD_INCOMING +: 2];
  assign commit_event = forward_control[FWD_COMMIT +: 2];
  assign open_computed = forward_control[FWD_COMPUTED];
  assign incoming_lost = forward_control[FWD_INCOMING_LOST];
  assign slot_flit = forward_control[FWD_SLOT_FLIT];
  assign flit_slot = forward_control[FWD_SLOT];

  // Split each incoming flit into two pairs on consecutive cycles
  logic        hold_valid;
  logic        hold_slot;
  logic [63:0] hold_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= slot_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_flit) begin
      hold_slot <= flit_slot;
      hold_pair <= forward_data[127:64];
    end
  end

  logic        in_valid;
  logic        in_slot;
  logic [63:0] in_pair;

  assign in_valid = slot_flit || hold_valid;
  assign in_slot = slot_flit ? flit_slot : hold_slot;
  assign in_pair = slot_flit ? forward_data[63:0] : hold_pair;

  // Slot state; a forwarded block's slot holds its incoming STATS unchanged
  logic        slot_open [2];
  logic        slot_computed [2];
  logic        slot_committed [2];
  logic [7:0]  slot_src [2];
  logic        slot_half [2];
  logic [15:0] slot_seq [2];
  logic        slot_header_lost [2];
  logic        slot_declared [2];
  logic        slot_expect [2];
  logic [4:0]  in_count [2];
  logic [4:0]  p7_count [2];
  logic [4:0]  merged_count [2];
  logic [63:0] store [2][16];
  logic        head_slot;

  // Column pairs fill the oldest computed slot that still lacks them
  logic p7_slot;

  assign p7_slot = (slot_computed[head_slot] && p7_count[head_slot] != 5'd16) ? head_slot : !head_slot;

  // The second arrival of each pair merges with the first
  logic [3:0] in_index;
  logic [3:0] p7_index;
  logic       both_arrive;
  logic       in_merges;
  logic       p7_merges;
  logic       in_stores;
  logic       p7_stores;

  assign in_index = in_count[in_slot][3:0];
  assign p7_index = p7_count[p7_slot][3:0];
  assign both_arrive = in_valid && p7_valid && in_slot == p7_slot && in_index == p7_index;
  assign in_merges = in_valid && !both_arrive && p7_count[in_slot] > in_count[in_slot];
  assign p7_merges = p7_valid && !both_arrive && in_count[p7_slot] > p7_count[p7_slot];
  assign in_stores = in_valid && !both_arrive && !in_merges;
  assign p7_stores = p7_valid && !both_arrive && !p7_merges;

  // Merge operands: incoming pairs in a, column pairs in b
  logic        merge_request;
  logic [63:0] merge_a;
  logic [63:0] merge_b;
  logic [4:0]  merge_tag;

  // One read of the store serves both streams, since they never need the merge unit in one cycle
  logic [63:0] stored_pair;

  assign merge_request = both_arrive || in_merges || p7_merges;
  assign merge_tag = p7_merges ? {p7_slot, p7_index} : {in_slot, in_index};
  assign stored_pair = store[merge_tag[4]][merge_tag[3:0]];
  assign merge_a = (both_arrive || in_merges) ? in_pair : stored_pair;
  assign merge_b = (both_arrive || p7_merges) ? p7_pair : stored_pair;

  // Register the operands ahead of the merge unit
  logic        operand_valid;
  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic [4:0]  operand_tag;
  logic        operand_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= merge_request;
    end
  end

  ags_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (merge_request || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= merge_a;
    operand_b <= merge_b;
    operand_tag <= merge_tag;
  end

  logic        result_valid;
  logic [63:0] result_pair;

  ags_pair_merge u_pair_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (scan_en),
    .in_valid  (operand_valid),
    .in_a      (operand_a),
    .in_b      (operand_b),
    .out_valid (result_valid),
    .out_pair  (result_pair)
  );

  // Tags of the merges in flight, in issue order
  logic [4:0] tag_queue [TAG_DEPTH];
  logic [3:0] tag_write;
  logic [3:0] tag_read;
  logic [4:0] result_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 4'd0;
      tag_read <= 4'd0;
    end else begin
      if (operand_valid) begin
        tag_write <= tag_write + 4'd1;
      end
      if (result_valid) begin
        tag_read <= tag_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      tag_queue[tag_write] <= operand_tag;
    end
  end

  assign result_tag = tag_queue[tag_read];

  // Pair store, one clock gate a pair
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    for (genvar j = 0; j < 16; j++) begin : gen_pair
      logic        in_write;
      logic        p7_write;
      logic        result_write;
      logic        pair_clk;
      logic [63:0] pair_next;

      assign in_write = in_stores && in_slot == 1'(s) && in_index == 4'(j);
      assign p7_write = p7_stores && p7_slot == 1'(s) && p7_index == 4'(j);
      assign result_write = result_valid && result_tag == {1'(s), 4'(j)};

      always_comb begin
        if (result_write) begin
          pair_next = result_pair;
        end else if (p7_write) begin
          pair_next = p7_pair;
        end else begin
          pair_next = in_pair;
        end
      end

      ags_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (in_write || p7_write || result_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
      );

      logic [63:0] value;

      always_ff @(posedge pair_clk) begin
        value <= pair_next;
      end

      assign store[s][j] = value;
    end
  end

  // Slot bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        slot_open[s] <= 1'b0;
        slot_committed[s] <= 1'b0;
        slot_header_lost[s] <= 1'b0;
        slot_declared[s] <= 1'b0;
        slot_expect[s] <= 1'b0;
        in_count[s] <= 5'd0;
        p7_count[s] <= 5'd0;
        merged_count[s] <= 5'd0;
      end
    end else begin
      if (send_done) begin
        head_slot <= !head_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (in_valid && in_slot == 1'(s)) begin
          in_count[s] <= in_count[s] + 5'd1;
        end
        if (p7_valid && p7_slot == 1'(s)) begin
          p7_count[s] <= p7_count[s] + 5'd1;
        end
        if (result_valid && result_tag[4] == 1'(s)) begin
          merged_count[s] <= merged_count[s] + 5'd1;
        end
        // A late STATS taken by a lost slot makes it an ordinary one again
        if (incoming_event[s]) begin
          slot_expect[s] <= 1'b1;
          slot_declared[s] <= 1'b0;
          slot_header_lost[s] <= incoming_lost;
        end
        if (lost_event[s]) begin
          slot_declared[s] <= 1'b1;
          slot_expect[s] <= 1'b0;
        end
        if (commit_event[s]) begin
          slot_committed[s] <= 1'b1;
        end
        if (open_event[s]) begin
          slot_open[s] <= 1'b1;
        end
        if (open_event[s] || release_event[s] || (send_done && head_slot == 1'(s))) begin
          if (!open_event[s]) begin
            slot_open[s] <= 1'b0;
          end
          slot_committed[s] <= 1'b0;
          slot_header_lost[s] <= 1'b0;
          slot_declared[s] <= 1'b0;
          slot_expect[s] <= 1'b0;
          in_count[s] <= 5'd0;
          p7_count[s] <= 5'd0;
          merged_count[s] <= 5'd0;
        end
      end
    end
  end

  // Header of the block that opened the slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (open_event[s]) begin
        slot_computed[s] <= open_computed;
        slot_src[s] <= forward_data[15:8];
        slot_half[s] <= forward_data[3];
        slot_seq[s] <= forward_data[31:16];
      end
    end
  end

  // The oldest slot leaves once its STATS is complete: merged for a computed block, held for a
  // forwarded one, or lost and released by the west end after it had its column pairs
  logic [1:0] p7_complete;
  logic [1:0] complete;
  logic [1:0] lost_complete;

  for (genvar s = 0; s < 2; s++) begin : gen_ready
    assign p7_complete[s] = !slot_computed[s] || p7_count[s] == 5'd16;
    assign complete[s] = slot_expect[s] && (slot_computed[s] ? merged_count[s] == 5'd16 : in_count[s] == 5'd16);
    assign lost_complete[s] = slot_declared[s] && p7_complete[s];
    assign lost_ready[s] = slot_open[s] && head_slot == 1'(s) && lost_complete[s] && !slot_committed[s];
  end

  assign ready = slot_open[head_slot]
                 && (complete[head_slot] || (lost_complete[head_slot] && slot_committed[head_slot]));
  assign declared_lost = slot_declared[head_slot];
  assign header = {slot_seq[head_slot], slot_src[head_slot], 4'd0, slot_half[head_slot],
                   slot_header_lost[head_slot] || slot_declared[head_slot], TYPE_STATS};

  // A lost forwarded block sends empty pairs
  logic [63:0] low_pair;
  logic [63:0] high_pair;

  always_comb begin
    if (slot_declared[head_slot] && !slot_computed[head_slot]) begin
      low_pair = EMPTY_PAIR;
      high_pair = EMPTY_PAIR;
    end else begin
      low_pair = store[head_slot][{send_index, 1'b0}];
      high_pair = store[head_slot][{send_index, 1'b1}];
    end
  end

  assign flit = {high_pair, low_pair};

  // Judge the hazards only after eight reset cycles in a row, longer than the reset pipeline,
  // because a random start state and its random reset stages can break them before that
  logic [3:0] reset_cycles = 4'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n && !checks_armed) begin
      reset_cycles <= reset_cycles + 4'd1;
    end else if (rst_n && !checks_armed) begin
      reset_cycles <= 4'd0;
    end
  end

  assign checks_armed = reset_cycles[3];

  // Two streams never need the merge unit in one cycle, and the tag queue never overflows
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(in_merges && p7_merges))
        else $error("stats merge: two merges requested in one cycle");
      assert (!(operand_valid && !result_valid && tag_write + 4'd1 == tag_read))
        else $error("stats merge: tag queue overflow");
    end
  end

endmodule
