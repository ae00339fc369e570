// Scan comparison case: the synthesized netlist of base_routed.v, before scan and spares
module scan_eco_small (clk,
    count,
    lost_event,
    rst_n,
    scan_en,
    scan_in,
    scan_out,
    write_done);
 input clk;
 output [1:0] count;
 input lost_event;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input write_done;

 wire addr_next_2;
 wire addr_qn_2;
 wire b_pending_next;
 wire b_pending_next_n;
 wire b_pending_qn;
 wire core_rst_n;
 wire count_carry;
 wire count_next_0;
 wire count_next_1;
 wire count_qn_0;
 wire count_qn_1;
 wire lost_seen_qn;
 wire sync_first;
 wire sync_first_qn;
 wire sync_high;
 wire sync_second_qn;

 NAND2x1_ASAP7_75t_R _100_ (.A(write_done),
    .B(core_rst_n),
    .Y(b_pending_next_n));
 INVx1_ASAP7_75t_R _101_ (.A(b_pending_next_n),
    .Y(b_pending_next));
 XOR2x2_ASAP7_75t_R _102_ (.A(count_qn_0),
    .B(lost_seen_qn),
    .Y(count_next_0));
 XOR2x2_ASAP7_75t_R _103_ (.A(count_qn_1),
    .B(count_carry),
    .Y(count_next_1));
 NOR2x1_ASAP7_75t_R _104_ (.A(count_qn_0),
    .B(lost_seen_qn),
    .Y(count_carry));
 INVx1_ASAP7_75t_R _105_ (.A(addr_qn_2),
    .Y(addr_next_2));
 INVx1_ASAP7_75t_R _106_ (.A(count_qn_0),
    .Y(count[0]));
 INVx1_ASAP7_75t_R _107_ (.A(count_qn_1),
    .Y(count[1]));
 INVx1_ASAP7_75t_R _108_ (.A(sync_second_qn),
    .Y(core_rst_n));
 TIEHIx1_ASAP7_75t_R _109_ (.H(sync_high));
 INVx1_ASAP7_75t_R _110_ (.A(sync_first_qn),
    .Y(sync_first));
 DFFHQNx1_ASAP7_75t_R \u_axi_regs.b_pending$_SDFF_PP0_  (.CLK(clk),
    .QN(b_pending_qn),
    .D(b_pending_next));
 DFFHQNx1_ASAP7_75t_R \u_core_events.lost_count[0]$_SDFFE_PP0P_  (.CLK(clk),
    .QN(count_qn_0),
    .D(count_next_0));
 DFFHQNx1_ASAP7_75t_R \u_core_events.lost_count[1]$_SDFFE_PP0P_  (.CLK(clk),
    .QN(count_qn_1),
    .D(count_next_1));
 DFFHQNx1_ASAP7_75t_R \u_axi_regs.aw_addr_held[2]$_DFFE_PP_  (.CLK(clk),
    .QN(addr_qn_2),
    .D(addr_next_2));
 DFFHQNx1_ASAP7_75t_R \u_core_events.lost_seen$_DFF_P_  (.CLK(clk),
    .QN(lost_seen_qn),
    .D(lost_event));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.first$_DFF_PN0_  (.CLK(clk),
    .QN(sync_first_qn),
    .D(sync_high),
    .RESETN(rst_n),
    .SETN(sync_high));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.second$_DFF_PN0_  (.CLK(clk),
    .QN(sync_second_qn),
    .D(sync_first),
    .RESETN(rst_n),
    .SETN(sync_high));
endmodule
