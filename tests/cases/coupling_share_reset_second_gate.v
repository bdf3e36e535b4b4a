# The small design with a NAND on the reset synchronizer's output beside the test_mode bypass
# Fails with: the flops of u_core_reset feed 2 gates
module sussex_dmc (clk,
    clk_ctl,
    enable,
    q,
    rst_n,
    scan_en,
    test_mode);
 input clk;
 input clk_ctl;
 input enable;
 output q;
 input rst_n;
 input scan_en;
 input test_mode;

 wire clknet_0_clk;
 wire clknet_leaf_0_clk;
 wire clknet_0_clk_ctl;
 wire gclk;
 wire clknet_leaf_0_gclk;
 wire one;
 wire \u_core_reset.stage_first ;
 wire \u_core_reset.stage_second ;
 wire reset_sync;
 wire extra_y;
 wire u_core_reset_tree_root_net;
 wire scan_en_tree_1_net;
 wire q_int;
 wire n1;
 wire ctl_q;

 sg13g2_buf_16 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_buf_4 clkbuf_leaf_0_clk (.A(clknet_0_clk),
    .X(clknet_leaf_0_clk));
 sg13g2_slgcp_1 \u_data.u_gate.u_cell  (.GATE(enable),
    .SCE(scan_en_tree_1_net),
    .CLK(clknet_leaf_0_clk),
    .GCLK(gclk));
 sg13g2_buf_4 clkbuf_leaf_0_gclk (.A(gclk),
    .X(clknet_leaf_0_gclk));
 sg13g2_buf_2 clock_balance_0 (.A(clk_ctl),
    .X(clknet_0_clk_ctl));
 sg13g2_tiehi u_tie (.L_HI(one));
 sg13g2_sdfrbpq_1 \u_core_reset.stage_first$_DFF_PN0_  (.Q(\u_core_reset.stage_first ),
    .CLK(clknet_leaf_0_clk),
    .RESET_B(rst_n),
    .SCD(ctl_q),
    .D(one),
    .SCE(scan_en_tree_1_net));
 sg13g2_sdfrbpq_1 \u_core_reset.stage_second$_DFF_PN0_  (.Q(\u_core_reset.stage_second ),
    .CLK(clknet_leaf_0_clk),
    .RESET_B(rst_n),
    .SCD(\u_core_reset.stage_first ),
    .D(\u_core_reset.stage_first ),
    .SCE(scan_en_tree_1_net));
 sg13g2_mux2_1 _000_ (.A0(\u_core_reset.stage_second ),
    .A1(rst_n),
    .S(test_mode),
    .X(reset_sync));
 sg13g2_nand2_1 extra (.A(\u_core_reset.stage_second ),
    .B(one),
    .Y(extra_y));
 sg13g2_buf_2 u_core_reset_tree_root (.A(reset_sync),
    .X(u_core_reset_tree_root_net));
 sg13g2_buf_2 scan_en_tree_1 (.A(scan_en),
    .X(scan_en_tree_1_net));
 sg13g2_sdfrbpq_1 \u_data.q_reg$_DFF_PP0_  (.Q(q_int),
    .CLK(clknet_leaf_0_clk),
    .RESET_B(u_core_reset_tree_root_net),
    .SCD(\u_core_reset.stage_second ),
    .D(n1),
    .SCE(scan_en_tree_1_net));
 sg13g2_inv_1 _001_ (.A(q_int),
    .Y(n1));
 sg13g2_sdfrbpq_1 \u_data.count_reg$_DFF_PP0_  (.Q(q),
    .CLK(clknet_leaf_0_gclk),
    .RESET_B(u_core_reset_tree_root_net),
    .SCD(q_int),
    .D(n1),
    .SCE(scan_en_tree_1_net));
 sg13g2_sdfrbpq_1 \u_csr.ctl_reg$_DFF_PP0_  (.Q(ctl_q),
    .CLK(clknet_0_clk_ctl),
    .RESET_B(rst_n),
    .SCD(q),
    .D(enable),
    .SCE(scan_en_tree_1_net));
endmodule
