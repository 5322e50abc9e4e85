// ============================================================================
// checks_slvt_share_bad.v : four of ten standard cells in SLVT
// ============================================================================
// expect: slvt_cells 4 of 10 (40.0%)

module lane (a, b, y);
  input  a;
  input  b;
  output y;
  wire   n;

  NAND2x1_ASAP7_75t_SL nand_gate (.A(a), .B(b), .Y(n));
  INVx1_ASAP7_75t_L inverter (.A(n), .Y(y));
endmodule

module iseran_fec (clk, a, b, y);
  input        clk;
  input        a;
  input        b;
  output [3:0] y;
  wire   [1:0] lane_out;
  wire         x;

  // Two copies of lane count as four cells, two of them SLVT
  lane u_lane0 (.a(a), .b(b), .y(lane_out[0]));
  lane u_lane1 (.a(b), .b(a), .y(lane_out[1]));

  XOR2x2_ASAP7_75t_SL xor_gate (.A(lane_out[0]), .B(lane_out[1]), .Y(x));
  BUFx2_ASAP7_75t_SL buffer (.A(x), .Y(y[0]));
  AND2x2_ASAP7_75t_L and_gate (.A(a), .B(x), .Y(y[1]));
  OR2x2_ASAP7_75t_R or_gate (.A(b), .B(x), .Y(y[2]));
  DFFHQNx1_ASAP7_75t_L flop (.CLK(clk), .D(x), .QN(y[3]));
  TIELOx1_ASAP7_75t_L tie ();

  // Neither the macro nor the physical cells are counted
  fakeram7_64x256 u_macro (.clk(clk));
  TAPCELL_ASAP7_75t_L tap ();
  FILLERxp5_ASAP7_75t_SL filler ();
  DECAPx1_ASAP7_75t_SL decap ();
endmodule
