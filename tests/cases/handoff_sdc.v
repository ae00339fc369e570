// Small netlist for the hand-off constraint check: one port register each way
module handoff_case (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire captured;
  DFFHQNx1_ASAP7_75t_R input_register (.CLK(clk), .D(data_in), .QN(captured));
  DFFHQNx1_ASAP7_75t_R output_register (.CLK(clk), .D(captured), .QN(data_out));
endmodule
