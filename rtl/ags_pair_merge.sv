// Statistic pair merge
module ags_pair_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  output logic        out_valid,
  output logic [63:0] out_pair
);

  import ags_pkg::*;

  localparam int LOW_SUM_DELAY = FP_ADD_LATENCY + EXP2_LATENCY;
  localparam int HIGH_SUM_DELAY = LOW_SUM_DELAY + FP_MUL_LATENCY;
  localparam int HIGH_MAX_DELAY = HIGH_SUM_DELAY + FP_ADD_LATENCY;

  // Read outside operands: exponent 0 is +0, exponent 255 the largest finite value
  function automatic logic [31:0] canonical(input logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      canonical = 32'd0;
    end else if (value[30:23] == 8'hFF) begin
      canonical = {value[31], FP32_MAX[30:0]};
    end else begin
      canonical = value;
    end
  endfunction

  logic gate_open;

  assign gate_open = !rst_n || test_mode;

  // Operand registers, in datapath form, with the empty markers
  logic        held_valid;
  logic        a_empty;
  logic        b_empty;
  logic [31:0] a_max;
  logic [31:0] a_sum;
  logic [31:0] b_max;
  logic [31:0] b_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= in_valid;
    end
  end

  logic operand_clk;

  ags_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid || gate_open),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_empty <= in_a[31:23] == 9'h1FF;
    b_empty <= in_b[31:23] == 9'h1FF;
    a_max <= canonical(in_a[31:0]);
    a_sum <= canonical(in_a[63:32]);
    b_max <= canonical(in_b[31:0]);
    b_sum <= canonical(in_b[63:32]);
  end

  // Order the maxima by value; a wins a tie
  logic a_higher;

  always_comb begin
    if (a_max[31] != b_max[31]) begin
      a_higher = !a_max[31];
    end else if (a_max[31]) begin
      a_higher = a_max[30:0] <= b_max[30:0];
    end else begin
      a_higher = a_max[30:0] >= b_max[30:0];
    end
  end

  // Pick the pair that leads; an empty operand passes the other through
  logic        take_a;
  logic [31:0] high_max;
  logic [31:0] high_sum;
  logic [31:0] low_max;
  logic [31:0] low_sum;

  assign take_a = b_empty || (!a_empty && a_higher);
  assign low_max = take_a ? b_max : a_max;

  always_comb begin
    if (a_empty && b_empty) begin
      high_max = EMPTY_MAX;
      high_sum = 32'd0;
      low_sum = 32'd0;
    end else if (a_empty || b_empty) begin
      high_max = take_a ? a_max : b_max;
      high_sum = take_a ? a_sum : b_sum;
      low_sum = 32'd0;
    end else begin
      high_max = take_a ? a_max : b_max;
      high_sum = take_a ? a_sum : b_sum;
      low_sum = take_a ? b_sum : a_sum;
    end
  end

  // Leading and lower pair
  logic [31:0] lead_high_max;
  logic [31:0] lead_high_sum;
  logic [31:0] lead_low_max;
  logic [31:0] lead_low_sum;
  logic        lead_valid;
  logic        lead_clk;

  ags_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (held_valid || gate_open),
    .test_enable (scan_en),
    .gated_clk   (lead_clk)
  );

  always_ff @(posedge lead_clk) begin
    lead_high_max <= high_max;
    lead_high_sum <= high_sum;
    lead_low_max <= low_max;
    lead_low_sum <= low_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid <= 1'b0;
    end else begin
      lead_valid <= held_valid;
    end
  end

  // Valid of each beat past the lead registers
  logic valid_line [MERGE_LATENCY - 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < MERGE_LATENCY - 2; k++) begin
        valid_line[k] <= 1'b0;
      end
    end else begin
      valid_line[0] <= lead_valid;
      for (int k = 1; k < MERGE_LATENCY - 2; k++) begin
        valid_line[k] <= valid_line[k - 1];
      end
    end
  end

  // Valid of the beat that each stage past the lead registers takes
  logic [HIGH_MAX_DELAY - 1:0] take_valid;

  assign take_valid[0] = lead_valid;

  for (genvar k = 1; k < HIGH_MAX_DELAY; k++) begin : g_take_valid
    assign take_valid[k] = valid_line[k - 1];
  end

  // Distance of the lower maximum, never negative, so its sign is not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        distance_clk;

  ags_clock_gate u_distance_gate (
    .clk         (clk),
    .enable      ((|take_valid[FP_ADD_LATENCY - 1:0]) || gate_open),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  ags_fp_add u_distance (
    .clk (distance_clk),
    .a   (lead_high_max),
    .b   ({~lead_low_max[31], lead_low_max[30:0]}),
    .sum (distance)
  );

  // Weight of the lower pair
  logic [31:0] weight;
  logic        weight_clk;

  ags_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      ((|take_valid[LOW_SUM_DELAY - 1:FP_ADD_LATENCY]) || gate_open),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  ags_exp2 u_weight (
    .clk       (weight_clk),
    .magnitude (distance[30:0]),
    .power     (weight)
  );

  // Delay the operands beside the arithmetic, one clock gate a stage
  logic [31:0] low_sum_line [LOW_SUM_DELAY + 1];
  logic [31:0] high_sum_line [HIGH_SUM_DELAY + 1];
  logic [31:0] high_max_line [HIGH_MAX_DELAY + 1];

  assign low_sum_line[0] = lead_low_sum;
  assign high_sum_line[0] = lead_high_sum;
  assign high_max_line[0] = lead_high_max;

  for (genvar k = 0; k < HIGH_MAX_DELAY; k++) begin : g_stage
    logic        gated_clk;
    logic [31:0] delayed_max;

    ags_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_valid[k] || gate_open),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      delayed_max <= high_max_line[k];
    end

    assign high_max_line[k + 1] = delayed_max;

    if (k < HIGH_SUM_DELAY) begin : g_high_sum
      logic [31:0] delayed_sum;

      always_ff @(posedge gated_clk) begin
        delayed_sum <= high_sum_line[k];
      end

      assign high_sum_line[k + 1] = delayed_sum;
    end

    if (k < LOW_SUM_DELAY) begin : g_low_sum
      logic [31:0] delayed_sum;

      always_ff @(posedge gated_clk) begin
        delayed_sum <= low_sum_line[k];
      end

      assign low_sum_line[k + 1] = delayed_sum;
    end
  end

  // Scale the lower sum
  logic [31:0] scaled;
  logic        scale_clk;

  ags_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      ((|take_valid[HIGH_SUM_DELAY - 1:LOW_SUM_DELAY]) || gate_open),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  ags_fp_mul u_scale (
    .clk     (scale_clk),
    .a       (low_sum_line[LOW_SUM_DELAY]),
    .b       (weight),
    .product (scaled)
  );

  // Add the two sums
  logic [31:0] total;
  logic        total_clk;

  ags_clock_gate u_total_gate (
    .clk         (clk),
    .enable      ((|take_valid[HIGH_MAX_DELAY - 1:HIGH_SUM_DELAY]) || gate_open),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  ags_fp_add u_total (
    .clk (total_clk),
    .a   (high_sum_line[HIGH_SUM_DELAY]),
    .b   (scaled),
    .sum (total)
  );

  assign out_valid = valid_line[MERGE_LATENCY - 3];
  assign out_pair = {total, high_max_line[HIGH_MAX_DELAY]};

endmodule
