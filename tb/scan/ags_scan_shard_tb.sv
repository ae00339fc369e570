// Scan shift bench of the shard netlist
`timescale 1ns/1ps

module ags_scan_shard_tb;

  localparam int CHAINS = 10;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  ags_scan_shifter #(.CHAINS(CHAINS)) shifter (
      .clk(clk),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  // Shift with every clock gate held open, the divider's too, and the resets inactive
  ags_shard dut (
      .clk(clk),
      .clk_div_en(1'b0),
      .rst_n(1'b1),
      .axi_rst_n(1'b1),
      .test_mode(1'b1),
      .scan_en(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .ring_in_valid(1'b0),
      .ring_in_head(1'b0),
      .ring_in_data('0),
      .ring_in_tx_up(1'b0),
      .ring_in_credit(),
      .ring_in_rx_up(),
      .ring_out_valid(),
      .ring_out_head(),
      .ring_out_data(),
      .ring_out_tx_up(),
      .ring_out_credit(1'b0),
      .ring_out_rx_up(1'b0),
      .pt_in_data('0),
      .pt_out_data(),
      .load_valid(1'b0),
      .load_ready(),
      .load_data('0),
      .stat_valid(),
      .stat_ready(1'b0),
      .stat_last(),
      .stat_data(),
      .axi_awvalid(1'b0),
      .axi_awready(),
      .axi_awaddr('0),
      .axi_wvalid(1'b0),
      .axi_wready(),
      .axi_wdata('0),
      .axi_wstrb('0),
      .axi_bvalid(),
      .axi_bready(1'b0),
      .axi_bresp(),
      .axi_arvalid(1'b0),
      .axi_arready(),
      .axi_araddr('0),
      .axi_rvalid(),
      .axi_rready(1'b0),
      .axi_rdata(),
      .axi_rresp()
  );

endmodule
