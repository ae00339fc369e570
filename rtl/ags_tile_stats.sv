// Tile statistics
module ags_tile_stats (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         config_valid,
  input  logic [31:0]  config_scale,
  input  logic         raw_valid,
  input  logic [31:0]  raw_score,
  input  logic [3:0]   raw_index,
  input  logic [1:0]   raw_row,
  input  logic         raw_positive,
  input  logic         chain_valid,
  input  logic [3:0]   chain_index,
  input  logic [63:0]  chain_pair,
  output logic         chain_result_valid,
  output logic [63:0]  chain_result_pair,
  output logic         block_done,
  output logic         row_joined,
  output logic [255:0] row_pairs,
  output logic [127:0] positive_scores,
  output logic [3:0]   positive_valid
);

  import ags_pkg::*;

  localparam logic [1:0] OP_COLUMN = 2'd1;
  localparam logic [1:0] OP_ROW = 2'd2;
  localparam logic [1:0] OP_CHAIN = 2'd3;

  logic gate_open;

  assign gate_open = !rst_n || test_mode;

  // SCALE of the pass, read as an outside operand
  logic [31:0] scale;
  logic        scale_clk;

  ags_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (config_valid || gate_open),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (config_scale[30:23] == 8'd0) begin
      scale <= 32'd0;
    end else if (config_scale[30:23] == 8'hFF) begin
      scale <= {config_scale[31], FP32_MAX[30:0]};
    end else begin
      scale <= config_scale;
    end
  end

  // Score x = mul(raw, SCALE)
  logic       scale_valid_line [FP_MUL_LATENCY];
  logic [3:0] scale_index_line [FP_MUL_LATENCY];
  logic [1:0] scale_row_line [FP_MUL_LATENCY];
  logic       scale_positive_line [FP_MUL_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < FP_MUL_LATENCY; k++) begin
        scale_valid_line[k] <= 1'b0;
      end
    end else begin
      scale_valid_line[0] <= raw_valid;
      for (int k = 1; k < FP_MUL_LATENCY; k++) begin
        scale_valid_line[k] <= scale_valid_line[k - 1];
      end
    end
  end

  // Clock the multiplier and its tags while a score is inside
  logic scale_busy;
  logic multiply_clk;

  always_comb begin
    scale_busy = raw_valid;
    for (int k = 0; k < FP_MUL_LATENCY - 1; k++) begin
      scale_busy = scale_busy || scale_valid_line[k];
    end
  end

  ags_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (scale_busy || gate_open),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  logic [31:0] score;

  ags_fp_mul u_scale (
    .clk     (multiply_clk),
    .a       (raw_score),
    .b       (scale),
    .product (score)
  );

  always_ff @(posedge multiply_clk) begin
    scale_index_line[0] <= raw_index;
    scale_row_line[0] <= raw_row;
    scale_positive_line[0] <= raw_positive;
    for (int k = 1; k < FP_MUL_LATENCY; k++) begin
      scale_index_line[k] <= scale_index_line[k - 1];
      scale_row_line[k] <= scale_row_line[k - 1];
      scale_positive_line[k] <= scale_positive_line[k - 1];
    end
  end

  logic       score_valid;
  logic [3:0] score_index;
  logic [1:0] score_row;
  logic       score_positive;

  assign score_valid = scale_valid_line[FP_MUL_LATENCY - 1];
  assign score_index = scale_index_line[FP_MUL_LATENCY - 1];
  assign score_row = scale_row_line[FP_MUL_LATENCY - 1];
  assign score_positive = scale_positive_line[FP_MUL_LATENCY - 1];

  // Score buffer: the row joins are serial, so they read their scores from here
  logic [33:0] buffered [16];

  for (genvar j = 0; j < 16; j++) begin : g_buffer
    logic        gated_clk;
    logic [33:0] value;

    ags_clock_gate u_gate (
      .clk         (clk),
      .enable      ((score_valid && score_index == 4'(j)) || gate_open),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {score_row, score};
    end

    assign buffered[j] = value;
  end

  // Positive-pair scores
  for (genvar r = 0; r < 4; r++) begin : g_positive
    logic        gated_clk;
    logic [31:0] value;

    ags_clock_gate u_gate (
      .clk         (clk),
      .enable      ((score_valid && score_positive && score_row == 2'(r)) || gate_open),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= score;
    end

    assign positive_scores[32*r +: 32] = value;

    always_ff @(posedge clk) begin
      if (!rst_n || config_valid) begin
        positive_valid[r] <= 1'b0;
      end else if (score_valid && score_positive && score_row == 2'(r)) begin
        positive_valid[r] <= 1'b1;
      end
    end
  end

  // Column bank and row pairs
  logic [63:0] column [16];
  logic [63:0] row [4];

  // Merge results and their tags
  logic        result_valid;
  logic [63:0] result;
  logic [1:0]  result_op;
  logic [3:0]  result_index;
  logic [1:0]  result_row;
  logic        result_column;
  logic        result_row_join;

  for (genvar r = 0; r < 4; r++) begin : g_row_alias
    assign row[r] = row_pairs[64*r +: 64];
  end

  // Engine slots: a chain beat cannot wait, a column join takes its score as it
  // arrives, and row joins, one at a time, fill the free cycles. A row join takes
  // the previous join's result straight from the merge output.
  logic [4:0]  row_waiting;
  logic [3:0]  row_read;
  logic        row_busy;
  logic        issue_chain;
  logic        issue_column;
  logic        issue_row;
  logic [33:0] row_score;

  assign row_score = buffered[row_read];
  assign issue_chain = chain_valid;
  assign issue_column = score_valid && !chain_valid;
  assign issue_row = !chain_valid && !score_valid && row_waiting != 5'd0 && (!row_busy || result_row_join);

  logic [3:0]  column_read_index;
  logic [63:0] column_read;

  assign column_read_index = chain_valid ? chain_index : score_index;
  assign column_read = column[column_read_index];

  logic        engine_valid;
  logic [63:0] engine_a;
  logic [63:0] engine_b;
  logic [1:0]  engine_op;
  logic [3:0]  engine_index;
  logic [1:0]  engine_row;

  always_comb begin
    engine_valid = issue_chain || issue_column || issue_row;
    if (issue_chain) begin
      engine_a = chain_pair;
      engine_b = column_read;
      engine_op = OP_CHAIN;
      engine_index = chain_index;
      engine_row = 2'd0;
    end else if (issue_column) begin
      engine_a = {FP32_ONE, score};
      engine_b = (score_row == 2'd0) ? EMPTY_PAIR : column_read;
      engine_op = OP_COLUMN;
      engine_index = score_index;
      engine_row = score_row;
    end else begin
      engine_a = {FP32_ONE, row_score[31:0]};
      engine_b = (result_row_join && result_row == row_score[33:32]) ? result : row[row_score[33:32]];
      engine_op = OP_ROW;
      engine_index = row_read;
      engine_row = row_score[33:32];
    end
  end

  ags_pair_merge u_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .in_valid  (engine_valid),
    .in_a      (engine_a),
    .in_b      (engine_b),
    .out_valid (result_valid),
    .out_pair  (result)
  );

  // Tags beside the merge
  logic [1:0] op_line [MERGE_LATENCY];
  logic [3:0] index_line [MERGE_LATENCY];
  logic [1:0] row_line [MERGE_LATENCY];

  always_ff @(posedge clk) begin
    op_line[0] <= engine_op;
    index_line[0] <= engine_index;
    row_line[0] <= engine_row;
    for (int k = 1; k < MERGE_LATENCY; k++) begin
      op_line[k] <= op_line[k - 1];
      index_line[k] <= index_line[k - 1];
      row_line[k] <= row_line[k - 1];
    end
  end

  assign result_op = op_line[MERGE_LATENCY - 1];
  assign result_index = index_line[MERGE_LATENCY - 1];
  assign result_row = row_line[MERGE_LATENCY - 1];
  assign result_column = result_valid && result_op == OP_COLUMN;
  assign result_row_join = result_valid && result_op == OP_ROW;

  // Row join bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n || config_valid) begin
      row_waiting <= 5'd0;
      row_read <= 4'd0;
      row_busy <= 1'b0;
    end else begin
      row_waiting <= row_waiting + 5'(score_valid) - 5'(issue_row);
      if (issue_row) begin
        row_read <= row_read + 4'd1;
      end
      if (issue_row) begin
        row_busy <= 1'b1;
      end else if (result_row_join) begin
        row_busy <= 1'b0;
      end
    end
  end

  // Column bank: one clock gate a pair
  logic [15:0] column_unread;

  for (genvar j = 0; j < 16; j++) begin : g_column
    logic        gated_clk;
    logic [63:0] value;

    ags_clock_gate u_gate (
      .clk         (clk),
      .enable      ((result_column && result_index == 4'(j)) || gate_open),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= result;
    end

    assign column[j] = value;

    // A pair is unread from its last update of the block until the chain reads it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_unread[j] <= 1'b0;
      end else if (result_column && result_index == 4'(j) && result_row == 2'd3) begin
        column_unread[j] <= 1'b1;
      end else if (issue_chain && chain_index == 4'(j)) begin
        column_unread[j] <= 1'b0;
      end
    end
  end

  // Row pairs: emptied by the configuration beat
  for (genvar r = 0; r < 4; r++) begin : g_row
    logic        gated_clk;
    logic [63:0] value;

    ags_clock_gate u_gate (
      .clk         (clk),
      .enable      ((result_row_join && result_row == 2'(r)) || config_valid || gate_open),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= config_valid ? EMPTY_PAIR : result;
    end

    assign row_pairs[64*r +: 64] = value;
  end

  assign block_done = result_column && result_index == 4'd15 && result_row == 2'd3;
  assign row_joined = result_row_join;
  assign chain_result_valid = result_valid && result_op == OP_CHAIN;
  assign chain_result_pair = result;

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

  // Hazards that the schedule rules out
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      // a chain beat and a new score never meet at the engine
      assert (!(chain_valid && score_valid));
      // the chain reads a pair only after the block's last update of it
      assert (!issue_chain || column_unread[chain_index]);
      // no pair is updated by the next block before the chain has read it
      assert (!result_column || !column_unread[result_index]);
      // a score never overwrites one that its row join has not read
      assert (!score_valid || row_waiting < 5'd16);
    end
  end

endmodule
