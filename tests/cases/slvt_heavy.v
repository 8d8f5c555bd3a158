// ============================================================================
// slvt_heavy.v
// Netlist with more SLVT cells than allowed
// ============================================================================

// Four of the nine standard cells are SLVT (44%). The tap cell is not
// counted and the SRAM has no flavour.
module frg_slice (a, b, clk, y, z);
 input a;
 input b;
 input clk;
 output y;
 output z;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire [63:0] rd;

 TAPCELL_ASAP7_75t_L tap_0 ();
 INVx1_ASAP7_75t_L u_0 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL u_1 (.A(b), .Y(n2));
 NAND2xp5_ASAP7_75t_L u_2 (.A(n1), .B(n2), .Y(n3));
 NOR2xp33_ASAP7_75t_SL u_3 (.A(n1), .B(n3), .Y(n4));
 BUFx2_ASAP7_75t_SL u_4 (.A(n4), .Y(n5));
 AND2x2_ASAP7_75t_L u_5 (.A(n5), .B(n3), .Y(n6));
 BUFx4f_ASAP7_75t_SL u_6 (.A(n6), .Y(y));
 DFFHQNx1_ASAP7_75t_L u_7 (.CLK(clk), .D(n6), .QN(z));
 ICGx1_ASAP7_75t_L u_8 (.CLK(clk), .ENA(a), .SE(b), .GCLK());
 fakeram_256x64 u_sram (.rd_out(rd), .addr_in(8'd0), .we_in(1'b0), .wd_in(64'd0), .clk(clk), .ce_in(1'b0));
endmodule
