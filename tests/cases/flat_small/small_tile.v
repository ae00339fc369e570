// Small tile for the flat timing tests
module small_tile (clk, west_in, east_out);
  input clk;
  input west_in;
  output east_out;

  wire clk_root;
  wire clk_west;
  wire clk_east;
  wire west_buffered;
  wire west_q;
  wire middle_d;
  wire middle_q;
  wire east_d;
  wire east_q;

  BUFx4_ASAP7_75t_R clkbuf_root (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_R clkbuf_west (.A(clk_root), .Y(clk_west));
  BUFx4_ASAP7_75t_R clkbuf_east (.A(clk_root), .Y(clk_east));

  BUFx2_ASAP7_75t_R input_buffer (.A(west_in), .Y(west_buffered));
  DFFHQNx1_ASAP7_75t_R west_flop (.CLK(clk_west), .D(west_buffered), .QN(west_q));
  INVx1_ASAP7_75t_R middle_inverter (.A(west_q), .Y(middle_d));
  DFFHQNx1_ASAP7_75t_R middle_flop (.CLK(clk_west), .D(middle_d), .QN(middle_q));
  INVx1_ASAP7_75t_R east_inverter (.A(middle_q), .Y(east_d));
  DFFHQNx1_ASAP7_75t_R east_flop (.CLK(clk_east), .D(east_d), .QN(east_q));
  BUFx2_ASAP7_75t_R output_buffer (.A(east_q), .Y(east_out));

  FILLER_ASAP7_75t_R filler_0 ();
endmodule
