// Clock gate and scan flop models in shift mode
`timescale 1ns/1ps

module ags_scan_cells_tb;

  logic clk;
  logic enable;
  logic test_enable;
  logic scan_enable;
  logic scan_input;
  logic data;
  wire gated_clock;
  wire [2:0] flop_out;
  int errors;

  ICGx1_ASAP7_75t_R gate (.GCLK(gated_clock), .ENA(enable), .SE(test_enable), .CLK(clk));
  SDFHx1_ASAP7_75t_R flop_rvt (.QN(flop_out[0]), .D(data), .SE(scan_enable), .SI(scan_input), .CLK(gated_clock));
  SDFHx2_ASAP7_75t_L flop_lvt (.QN(flop_out[1]), .D(data), .SE(scan_enable), .SI(flop_out[0]), .CLK(gated_clock));
  SDFHx3_ASAP7_75t_SL flop_slvt (.QN(flop_out[2]), .D(data), .SE(scan_enable), .SI(flop_out[1]), .CLK(gated_clock));

  task automatic expect_value(input string what, input logic [3:0] actual, input logic [3:0] wanted);
    if (actual !== wanted) begin
      $error("cell check: %s is %b, expected %b", what, actual, wanted);
      errors++;
    end
  endtask

  task automatic pulse();
    #2.5 clk = 1'b1;
    #5 clk = 1'b0;
    #2.5;
  endtask

  initial begin
    errors = 0;
    clk = 1'b0;
    enable = 1'bx;
    test_enable = 1'b1;
    scan_enable = 1'b1;
    data = 1'bx;
    scan_input = 1'b1;

    // Pass the clock on the test enable alone, with the functional enable unknown
    #2.5 clk = 1'b1;
    #1 expect_value("gated clock, test enable high", {3'b0, gated_clock}, 4'b0001);
    #4 clk = 1'b0;
    #1 expect_value("gated clock in the low phase", {3'b0, gated_clock}, 4'b0000);
    #1.5;

    // Shift through three flops, each giving out the complement of its scan input
    expect_value("first flop after one edge", {3'b0, flop_out[0]}, 4'b0000);
    scan_input = 1'b0;
    pulse();
    expect_value("flops after two edges", {2'b0, flop_out[1:0]}, 4'b0011);
    scan_input = 1'b1;
    pulse();
    expect_value("flops after three edges", {1'b0, flop_out}, 4'b0000);

    // Hold the clock when both enables are low, and take no change of enable in the high phase
    test_enable = 1'b0;
    enable = 1'b0;
    pulse();
    expect_value("flops with the clock held", {1'b0, flop_out}, 4'b0000);
    #2.5 clk = 1'b1;
    #1 enable = 1'b1;
    #1 expect_value("gated clock, enable raised in the high phase", {3'b0, gated_clock}, 4'b0000);
    #3 clk = 1'b0;
    #2.5;
    pulse();
    expect_value("flops after the enable opened the gate", {1'b0, flop_out}, 4'b0110);

    // Take the functional input with the scan enable low
    scan_enable = 1'b0;
    data = 1'b1;
    pulse();
    expect_value("flops on their functional input", {1'b0, flop_out}, 4'b0000);

    if (errors == 0)
      $display("CELLS PASS: the clock gate and scan flop models hold in shift mode");
    else
      $display("CELLS FAIL: %0d checks failed", errors);
    $finish;
  end

endmodule
