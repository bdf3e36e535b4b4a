# A netlist without clock buffers or clock gate: clk and clk_ctl drive the flops straight, so no net is a clock trunk
# Fails with: clock trunk: no nets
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

 wire one;
 wire \u_core_reset.stage_first ;
 wire \u_core_reset.stage_second ;
 wire reset_sync;
 wire u_core_reset_tree_root_net;
 wire scan_en_tree_1_net;
 wire q_int;
 wire n1;
 wire ctl_q;

 sg13g2_tiehi u_tie (.L_HI(one));
 sg13g2_sdfrbpq_1 \u_core_reset.stage_first$_DFF_PN0_  (.Q(\u_core_reset.stage_first ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(ctl_q),
    .D(one),
    .SCE(scan_en_tree_1_net));
 sg13g2_sdfrbpq_1 \u_core_reset.stage_second$_DFF_PN0_  (.Q(\u_core_reset.stage_second ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\u_core_reset.stage_first ),
    .D(\u_core_reset.stage_first ),
    .SCE(scan_en_tree_1_net));
 sg13g2_mux2_1 _000_ (.A0(\u_core_reset.stage_second ),
    .A1(rst_n),
    .S(test_mode),
    .X(reset_sync));
 sg13g2_buf_2 u_core_reset_tree_root (.A(reset_sync),
    .X(u_core_reset_tree_root_net));
 sg13g2_buf_2 scan_en_tree_1 (.A(scan_en),
    .X(scan_en_tree_1_net));
 sg13g2_sdfrbpq_1 \u_data.q_reg$_DFF_PP0_  (.Q(q_int),
    .CLK(clk),
    .RESET_B(u_core_reset_tree_root_net),
    .SCD(\u_core_reset.stage_second ),
    .D(n1),
    .SCE(scan_en_tree_1_net));
 sg13g2_inv_1 _001_ (.A(q_int),
    .Y(n1));
 sg13g2_sdfrbpq_1 \u_data.count_reg$_DFF_PP0_  (.Q(q),
    .CLK(clk),
    .RESET_B(u_core_reset_tree_root_net),
    .SCD(q_int),
    .D(n1),
    .SCE(scan_en_tree_1_net));
 sg13g2_sdfrbpq_1 \u_csr.ctl_reg$_DFF_PP0_  (.Q(ctl_q),
    .CLK(clk_ctl),
    .RESET_B(rst_n),
    .SCD(q),
    .D(enable),
    .SCE(scan_en_tree_1_net));
endmodule
