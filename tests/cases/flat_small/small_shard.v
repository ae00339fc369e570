// Small shard for the flat timing tests
module small_shard (clk, clk_div_en, data_in, data_out, axi_out);
  input clk;
  input clk_div_en;
  input data_in;
  output data_out;
  output axi_out;

  wire clk_top;
  wire clk_leaf;
  wire clk_ram;
  wire axi_clock;
  wire clk_div_en_buffered;
  wire phase_n;
  wire tie_low;
  wire data_in_buffered;
  wire hop_0;
  wire hop_1;
  wire hop_2;
  wire hop_3;
  wire out_q;
  wire axi_q;

  BUFx4_ASAP7_75t_R clkbuf_top (.A(clk), .Y(clk_top));
  BUFx2_ASAP7_75t_R clkbuf_leaf (.A(clk_top), .Y(clk_leaf));
  BUFx4_ASAP7_75t_R clkbuf_ram (.A(clk_top), .Y(clk_ram));

  BUFx2_ASAP7_75t_R phase_buffer (.A(clk_div_en), .Y(clk_div_en_buffered));
  DFFHQNx1_ASAP7_75t_R phase_flop (.CLK(clk_leaf), .D(clk_div_en_buffered), .QN(phase_n));
  TIELOx1_ASAP7_75t_R tie_low_cell (.L(tie_low));
  ICGx1_ASAP7_75t_R divider_gate (.CLK(clk_leaf), .ENA(phase_n), .SE(tie_low), .GCLK(axi_clock));

  BUFx2_ASAP7_75t_R data_in_buffer (.A(data_in), .Y(data_in_buffered));
  DFFHQNx1_ASAP7_75t_R input_flop (.CLK(clk_leaf), .D(data_in_buffered), .QN(hop_0));
  small_tile u_tile_0 (.clk(clk_top), .west_in(hop_0), .east_out(hop_1));
  small_tile u_tile_1 (.clk(clk_top), .west_in(hop_1), .east_out(hop_2));
  small_tile u_tile_2 (.clk(clk_top), .west_in(hop_2), .east_out(hop_3));
  DFFHQNx1_ASAP7_75t_R output_flop (.CLK(clk_leaf), .D(hop_3), .QN(out_q));
  BUFx2_ASAP7_75t_R output_port_buffer (.A(out_q), .Y(data_out));

  DFFHQNx1_ASAP7_75t_R axi_flop (.CLK(axi_clock), .D(out_q), .QN(axi_q));
  BUFx2_ASAP7_75t_R axi_buffer (.A(axi_q), .Y(axi_out));

  fakeram_256x128 u_ram (.clk(clk_ram));
endmodule
