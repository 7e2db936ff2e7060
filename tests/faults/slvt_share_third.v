// Hand-written netlist in which 4 of the 12 counted cells are SLVT, one of them a tie cell.
module slvt_share_third (clk,
    a,
    b,
    y,
    q);
 input clk;
 input a;
 input b;
 output y;
 output [1:0] q;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire one;
 wire zero;
 wire [63:0] rd;

 // COUNTED, SLVT
 NAND2xp5_ASAP7_75t_SL _1_ (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL _2_ (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_SL _3_ (.A(n2),
    .Y(n3));
 TIEHIx1_ASAP7_75t_SL \tie/one  (.H(one));

 // COUNTED, OTHER VT
 NOR2xp33_ASAP7_75t_R _4_ (.A(n3),
    .B(a),
    .Y(n4));
 INVx2_ASAP7_75t_R _5_ (.A(n4),
    .Y(n5));
 AND2x2_ASAP7_75t_R _6_ (.A(n5),
    .B(one),
    .Y(y));
 DFFHQNx1_ASAP7_75t_L \q_reg[0]  (.CLK(clk),
    .D(n5),
    .QN(q[0]));
 DFFHQNx1_ASAP7_75t_L \q_reg[1]  (.CLK(clk),
    .D(n3),
    .QN(q[1]));
 BUFx2_ASAP7_75t_L _7_ (.A(n4));
 TIELOx1_ASAP7_75t_L \tie/zero  (.L(zero));
 OR2x2_ASAP7_75t_R _8_ (.A(n1),
    .B(zero));

 // NOT COUNTED
 TAPCELL_ASAP7_75t_R PHY_TAP_0 ();
 FILLERxp5_ASAP7_75t_R FILLER_0 ();
 DECAPx1_ASAP7_75t_R FILLER_1 ();
 fakeram_256x64 \u_mem.u_macro  (.clk(clk),
    .ce_in(zero),
    .we_in(zero),
    .addr_in({zero, zero, zero, zero, zero, zero, zero, zero}),
    .wd_in({64{zero}}),
    .rd_out(rd));
endmodule
