// Three of seven logic cells are SLVT; the fill and taps are RVT and must not count
module dte_top (clk,
    a,
    b,
    y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_invert (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_SL u_buffer (.A(n2),
    .Y(n3));
 INVx1_ASAP7_75t_R u_invert_2 (.A(n3),
    .Y(n4));
 AND2x2_ASAP7_75t_R u_and (.A(n4),
    .B(a),
    .Y(n5));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(n5),
    .QN(y));
 TIELOx1_ASAP7_75t_R u_tie_low ();
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_1 ();
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Right_2 ();
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 FILLER_ASAP7_75t_R FILLER_0_2 ();
 FILLER_ASAP7_75t_R FILLER_0_3 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_4 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_5 ();
 DECAPx2_ASAP7_75t_R DECAP_0_6 ();
 DECAPx4_ASAP7_75t_R DECAP_0_7 ();
endmodule
