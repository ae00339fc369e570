// Pair merge unit bench
module tb_pair_merge;

  import ags_pkg::*;

  localparam int DEPTH = 16384;
  localparam logic [191:0] UNUSED = '1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [63:0]  in_a;
  logic [63:0]  in_b;
  logic         out_valid;
  logic [63:0]  out_pair;
  logic [191:0] vectors [DEPTH];
  string        path;
  int           count;
  int           sent;
  int           received;
  int           errors;
  int           cycle;
  int           sent_cycle [DEPTH];

  ags_pair_merge dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_a      (in_a),
    .in_b      (in_b),
    .out_valid (out_valid),
    .out_pair  (out_pair)
  );

  always #5 clk = ~clk;

  // Check every result, its order and its latency
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      if (received >= sent) begin
        $fatal(1, "tb_pair_merge: result without an operand");
      end
      if (cycle - sent_cycle[received] != MERGE_LATENCY) begin
        $fatal(1, "tb_pair_merge: latency %0d, expected %0d", cycle - sent_cycle[received], MERGE_LATENCY);
      end
      if (out_pair !== vectors[received][63:0]) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("tb_pair_merge: vector %0d: M(%016x, %016x) gave %016x, expected %016x", received,
                   vectors[received][191:128], vectors[received][127:64], out_pair, vectors[received][63:0]);
        end
      end
      received <= received + 1;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit_pair_merge/vectors.hex";
    end
    for (int k = 0; k < DEPTH; k++) begin
      vectors[k] = UNUSED;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && vectors[count] !== UNUSED) begin
      count++;
    end
    $display("tb_pair_merge: %0d vectors from %s", count, path);
    if (count == 0) begin
      $fatal(1, "tb_pair_merge: no vectors");
    end

    cycle = 0;
    sent = 0;
    received = 0;
    errors = 0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Send back to back, with a gap now and then
    while (sent < count) begin
      in_valid = ($urandom_range(7) != 0);
      if (in_valid) begin
        in_a = vectors[sent][191:128];
        in_b = vectors[sent][127:64];
        sent_cycle[sent] = cycle;
        sent++;
      end
      @(posedge clk);
      #1;
    end
    in_valid = 1'b0;
    repeat (MERGE_LATENCY + 2) @(posedge clk);

    if (received != count) begin
      $fatal(1, "tb_pair_merge: FAIL, %0d results for %0d operands", received, count);
    end
    if (errors != 0) begin
      $fatal(1, "tb_pair_merge: FAIL, %0d of %0d vectors differ", errors, count);
    end
    $display("tb_pair_merge: PASS, %0d vectors, latency %0d", count, MERGE_LATENCY);
    $finish;
  end

endmodule
