// ----------------------------------------------------------------------------
// slvt_bad.v  Netlist at 40% SLVT, for the share check
// ----------------------------------------------------------------------------

// Four of ten standard cells are SLVT, two of them in a module placed twice.
// Counting the taps, fill, decap or macros, or each module once, would bring
// the share under 35% and let the case pass.

module slvt_leaf (a, y);
  input  a;
  output y;
  wire   n;

  INVx1_ASAP7_75t_SL     u_inv  (.A(a), .Y(n));
  NAND2xp5_ASAP7_75t_SL  u_nand (.A(a), .B(n), .Y(y));
endmodule

module slvt_bad (clk, a, y);
  input  clk;
  input  a;
  output y;
  wire   [5:0] n;
  wire   [31:0] rd;

  slvt_leaf              u_leaf_0 (.a(a), .y(n[0]));
  slvt_leaf              u_leaf_1 (.a(n[0]), .y(n[1]));

  BUFx2_ASAP7_75t_R      u_buf    (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_L      u_inv    (.A(n[2]), .Y(n[3]));
  AND2x2_ASAP7_75t_L     u_and    (.A(n[3]), .B(a), .Y(n[4]));
  DFFHQNx1_ASAP7_75t_L   u_flop   (.CLK(clk), .D(n[4]), .QN(n[5]));
  INVx2_ASAP7_75t_R      u_out    (.A(n[5]), .Y(y));
  TIELOx1_ASAP7_75t_R    u_tie    (.L());

  TAPCELL_ASAP7_75t_R    u_tap_0 ();
  TAPCELL_ASAP7_75t_L    u_tap_1 ();
  FILLER_ASAP7_75t_SL    u_fill_0 ();
  FILLERxp5_ASAP7_75t_R  u_fill_1 ();
  DECAPx1_ASAP7_75t_L    u_decap ();

  fakeram7_256x32        u_ram_0 (.clk(clk), .rd_out(rd));
  fakeram7_256x32        u_ram_1 (.clk(clk));
endmodule
