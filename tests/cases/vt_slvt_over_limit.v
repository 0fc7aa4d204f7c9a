// Ten logic cells, three of them SLVT (30%), and fill that must not dilute the share
module hau_slice (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;

 NAND2x1_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
 AND2x2_ASAP7_75t_SL g3 (.A(n2), .B(a), .Y(n3));
 INVx1_ASAP7_75t_R g4 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_R g5 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_L g6 (.A(n5), .Y(n6));
 BUFx2_ASAP7_75t_R g7 (.A(n6), .Y(n7));
 BUFx2_ASAP7_75t_R g8 (.A(n7), .Y(n8));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n8), .QN(y));
 TIEHIx1_ASAP7_75t_R t1 (.H());
 FILLER_ASAP7_75t_R f1 ();
 FILLER_ASAP7_75t_R f2 ();
 FILLER_ASAP7_75t_R f3 ();
 TAPCELL_ASAP7_75t_R tap1 ();
 DECAPx10_ASAP7_75t_R d1 ();
endmodule
