// Netlist with too many SLVT cells
module slvt_bad (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire n10;

 INVx1_ASAP7_75t_SL u_inv_0 (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_SL u_nand_0 (.A(n1), .B(b), .Y(n2));
 BUFx2_ASAP7_75t_SL u_buf_0 (.A(n2), .Y(n3));
 NOR2xp33_ASAP7_75t_SL u_nor_0 (.A(n3), .B(a), .Y(n4));
 INVx1_ASAP7_75t_L u_inv_1 (.A(n4), .Y(n5));
 BUFx2_ASAP7_75t_R u_buf_1 (.A(n5), .Y(n6));
 BUFx2_ASAP7_75t_R u_buf_2 (.A(n6), .Y(n7));
 INVx1_ASAP7_75t_R u_inv_2 (.A(n7), .Y(n8));
 INVx1_ASAP7_75t_R u_inv_3 (.A(n8), .Y(n9));
 BUFx2_ASAP7_75t_R u_buf_3 (.A(n9), .Y(n10));
 DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(n10), .QN(y));
 TAPCELL_ASAP7_75t_R u_tap_0 ();
 TAPCELL_ASAP7_75t_R u_tap_1 ();
 TAPCELL_ASAP7_75t_R u_tap_2 ();
endmodule
