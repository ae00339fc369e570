// Scan comparison case: a routed top with two spare clusters, as release 1.3 left them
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
 wire clknet_0;
 wire clknet_1;
 wire core_rst_n;
 wire count_carry;
 wire count_next_0;
 wire count_next_1;
 wire count_qn_0;
 wire count_qn_1;
 wire hold_1;
 wire lost_seen_qn;
 wire scan_top_spare_000_flop_0_QN;
 wire scan_top_spare_000_flop_1_QN;
 wire scan_top_spare_001_flop_0_QN;
 wire scan_top_spare_001_flop_1_QN;
 wire sync_first;
 wire sync_first_qn;
 wire sync_high;
 wire sync_second_qn;
 wire top_spare_000_high;
 wire top_spare_000_low;
 wire top_spare_001_high;
 wire top_spare_001_low;

 BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clknet_0));
 BUFx2_ASAP7_75t_R clkbuf_1 (.A(clk),
    .Y(clknet_1));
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
 SDFHx1_ASAP7_75t_R \u_axi_regs.b_pending$_SDFF_PP0_  (.CLK(clknet_0),
    .QN(b_pending_qn),
    .D(b_pending_next),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_core_events.lost_count[0]$_SDFFE_PP0P_  (.CLK(clknet_0),
    .QN(count_qn_0),
    .D(count_next_0),
    .SE(scan_en),
    .SI(scan_top_spare_000_flop_1_QN));
 HB1xp67_ASAP7_75t_R hold1 (.A(count_qn_0),
    .Y(hold_1));
 SDFHx1_ASAP7_75t_R \u_core_events.lost_count[1]$_SDFFE_PP0P_  (.CLK(clknet_0),
    .QN(count_qn_1),
    .D(count_next_1),
    .SE(scan_en),
    .SI(hold_1));
 BUFx2_ASAP7_75t_R output0 (.A(count_qn_1),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_axi_regs.aw_addr_held[2]$_DFFE_PP_  (.CLK(clknet_1),
    .QN(addr_qn_2),
    .D(addr_next_2),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_core_events.lost_seen$_DFF_P_  (.CLK(clknet_1),
    .QN(lost_seen_qn),
    .D(lost_event),
    .SE(scan_en),
    .SI(addr_qn_2));
 BUFx2_ASAP7_75t_R output1 (.A(scan_top_spare_001_flop_1_QN),
    .Y(scan_out[1]));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.first$_DFF_PN0_  (.CLK(clknet_1),
    .QN(sync_first_qn),
    .D(sync_high),
    .RESETN(rst_n),
    .SETN(sync_high));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset_sync.second$_DFF_PN0_  (.CLK(clknet_1),
    .QN(sync_second_qn),
    .D(sync_first),
    .RESETN(rst_n),
    .SETN(sync_high));
 AOI21x1_ASAP7_75t_R top_spare_000_aoi21 (.A1(top_spare_000_low),
    .A2(top_spare_000_low),
    .B(top_spare_000_low));
 BUFx2_ASAP7_75t_R top_spare_000_buf (.A(top_spare_000_low));
 SDFHx1_ASAP7_75t_R top_spare_000_flop_0 (.CLK(clknet_0),
    .QN(scan_top_spare_000_flop_0_QN),
    .D(top_spare_000_low),
    .SE(scan_en),
    .SI(b_pending_qn));
 SDFHx1_ASAP7_75t_R top_spare_000_flop_1 (.CLK(clknet_0),
    .QN(scan_top_spare_000_flop_1_QN),
    .D(top_spare_000_low),
    .SE(scan_en),
    .SI(scan_top_spare_000_flop_0_QN));
 INVx1_ASAP7_75t_R top_spare_000_inv_0 (.A(top_spare_000_low));
 INVx1_ASAP7_75t_R top_spare_000_inv_1 (.A(top_spare_000_low));
 NAND2x1_ASAP7_75t_R top_spare_000_nand2_0 (.A(top_spare_000_high),
    .B(top_spare_000_high));
 NAND2x1_ASAP7_75t_R top_spare_000_nand2_1 (.A(top_spare_000_high),
    .B(top_spare_000_high));
 NOR2x1_ASAP7_75t_R top_spare_000_nor2_0 (.A(top_spare_000_low),
    .B(top_spare_000_low));
 NOR2x1_ASAP7_75t_R top_spare_000_nor2_1 (.A(top_spare_000_low),
    .B(top_spare_000_low));
 OAI21x1_ASAP7_75t_R top_spare_000_oai21 (.A1(top_spare_000_high),
    .A2(top_spare_000_high),
    .B(top_spare_000_high));
 TIEHIx1_ASAP7_75t_R top_spare_000_tiehi (.H(top_spare_000_high));
 TIELOx1_ASAP7_75t_R top_spare_000_tielo (.L(top_spare_000_low));
 XOR2x2_ASAP7_75t_R top_spare_000_xor2 (.A(top_spare_000_low),
    .B(top_spare_000_low));
 AOI21x1_ASAP7_75t_R top_spare_001_aoi21 (.A1(top_spare_001_low),
    .A2(top_spare_001_low),
    .B(top_spare_001_low));
 BUFx2_ASAP7_75t_R top_spare_001_buf (.A(top_spare_001_low));
 SDFHx1_ASAP7_75t_R top_spare_001_flop_0 (.CLK(clknet_1),
    .QN(scan_top_spare_001_flop_0_QN),
    .D(top_spare_001_low),
    .SE(scan_en),
    .SI(lost_seen_qn));
 SDFHx1_ASAP7_75t_R top_spare_001_flop_1 (.CLK(clknet_1),
    .QN(scan_top_spare_001_flop_1_QN),
    .D(top_spare_001_low),
    .SE(scan_en),
    .SI(scan_top_spare_001_flop_0_QN));
 INVx1_ASAP7_75t_R top_spare_001_inv_0 (.A(top_spare_001_low));
 INVx1_ASAP7_75t_R top_spare_001_inv_1 (.A(top_spare_001_low));
 NAND2x1_ASAP7_75t_R top_spare_001_nand2_0 (.A(top_spare_001_high),
    .B(top_spare_001_high));
 NAND2x1_ASAP7_75t_R top_spare_001_nand2_1 (.A(top_spare_001_high),
    .B(top_spare_001_high));
 NOR2x1_ASAP7_75t_R top_spare_001_nor2_0 (.A(top_spare_001_low),
    .B(top_spare_001_low));
 NOR2x1_ASAP7_75t_R top_spare_001_nor2_1 (.A(top_spare_001_low),
    .B(top_spare_001_low));
 OAI21x1_ASAP7_75t_R top_spare_001_oai21 (.A1(top_spare_001_high),
    .A2(top_spare_001_high),
    .B(top_spare_001_high));
 TIEHIx1_ASAP7_75t_R top_spare_001_tiehi (.H(top_spare_001_high));
 TIELOx1_ASAP7_75t_R top_spare_001_tielo (.L(top_spare_001_low));
 XOR2x2_ASAP7_75t_R top_spare_001_xor2 (.A(top_spare_001_low),
    .B(top_spare_001_low));
endmodule
