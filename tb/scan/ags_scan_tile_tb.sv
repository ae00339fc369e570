// Scan shift bench of the tile netlist
`timescale 1ns/1ps

module ags_scan_tile_tb;

  logic clk;
  logic [0:0] scan_in;
  wire [0:0] scan_out;

  ags_scan_shifter #(.CHAINS(1)) shifter (
      .clk(clk),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  // Shift with every clock gate held open and every flop on its scan input
  ags_tile dut (
      .clk(clk),
      .rst_n(1'b1),
      .test_mode(1'b1),
      .scan_en(1'b1),
      .scan_in(scan_in[0]),
      .scan_out(scan_out[0]),
      .tile_index(3'd0),
      .pt_in_data('0),
      .pt_out_data(),
      .rc_in_valid(1'b0),
      .rc_in_ctl('0),
      .rc_in_data('0),
      .rc_out_valid(),
      .rc_out_ctl(),
      .rc_out_data(),
      .cs_in_valid(1'b0),
      .cs_in_data('0),
      .cs_out_valid(),
      .cs_out_data(),
      .feed_valid(1'b0),
      .feed_data('0),
      .feed_take(),
      .rs_req(1'b0),
      .rs_ready(1'b0),
      .rs_valid(),
      .rs_data()
  );

endmodule
