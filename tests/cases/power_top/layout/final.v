module starling_fie (core_clk,
    scan_en,
    in_a,
    out_b);
 input core_clk;
 input scan_en;
 input in_a;
 output out_b;

 wire clock_port_net;
 wire gclk;
 wire leaf_net;
 wire reg_net;

 BUFx4_ASAP7_75t_SL clock_port (.A(core_clk),
    .Y(clock_port_net));
 ICGx1_ASAP7_75t_R \u_store.u_icg  (.CLK(clock_port_net),
    .ENA(in_a),
    .SE(scan_en),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_SL \u_store.u_icg_leaf_0  (.A(gclk),
    .Y(leaf_net));
 SDFHx1_ASAP7_75t_R \u_store.data_q$_DFF_P_  (.CLK(leaf_net),
    .D(in_a),
    .QN(q1),
    .SE(scan_en),
    .SI(in_a));
 BUFx2_ASAP7_75t_SL clock_registers_0 (.A(clock_port_net),
    .Y(reg_net));
 SDFHx1_ASAP7_75t_R \u_ctl.count_q$_DFF_P_  (.CLK(reg_net),
    .D(q1),
    .QN(q2),
    .SE(scan_en),
    .SI(q1));
 BUFx2_ASAP7_75t_L hold1 (.A(q2),
    .Y(out_b));
 AND2x2_ASAP7_75t_R \u_ctl._5_  (.A(q1),
    .B(q2),
    .Y(n5));
 fakeram_256x64 \u_store.u_ram.u_macro  (.clk(clock_port_net),
    .ce_in(in_a));
 fie_pipe u_pipe0 (.core_clk(clock_port_net));
 INVx1_ASAP7_75t_R rebuffer2 (.A(n5),
    .Y(n6));
 BUFx2_ASAP7_75t_R load_slew3 (.A(n6),
    .Y(n7));
 BUFx2_ASAP7_75t_SL input4 (.A(in_a),
    .Y(n8));
 BUFx2_ASAP7_75t_L scan_enable_buffer_0_0 (.A(scan_en),
    .Y(n9));
endmodule
