// ============================================================================
// checks_gated_flops_bad.v : two of seven flops behind a clock gate
// ============================================================================
// expect: gated_flops 2 of 7 (28.6%)

module clock_branch (clk, enable, d, q);
  input        clk;
  input        enable;
  input  [1:0] d;
  output [1:0] q;
  wire         gated_clk;
  wire         buffered_clk;
  wire         inverted_clk;
  wire         tie_low;

  TIELOx1_ASAP7_75t_L tie (.L(tie_low));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(tie_low), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_SL buffer (.A(gated_clk), .Y(buffered_clk));
  INVx1_ASAP7_75t_L inverter (.A(buffered_clk), .Y(inverted_clk));

  // Gated through a buffer, and through a buffer and an inverter
  DFFHQNx1_ASAP7_75t_L flop_buffered (.CLK(buffered_clk), .D(d[0]), .QN(q[0]));
  DFFLQNx1_ASAP7_75t_L flop_inverted (.CLK(inverted_clk), .D(d[1]), .QN(q[1]));
endmodule

module iseran_fec (core_clk, core_rst_n, enable, d, q);
  input        core_clk;
  input        core_rst_n;
  input        enable;
  input  [4:0] d;
  output [4:0] q;
  wire         clock_alias;
  wire         and_clk;
  wire         sync_n;
  wire         tie_high;

  assign clock_alias = core_clk;

  clock_branch u_branch (.clk(clock_alias), .enable(enable), .d(d[1:0]), .q(q[1:0]));

  // An AND gate is not a clock gate cell
  AND2x2_ASAP7_75t_L clock_and (.A(core_clk), .B(enable), .Y(and_clk));
  DFFHQNx1_ASAP7_75t_L flop_and (.CLK(and_clk), .D(d[2]), .QN(q[2]));

  // Free clock, a tied clock and a reset synchronizer
  SDFHx1_ASAP7_75t_L flop_free (.CLK(core_clk), .D(d[3]), .SE(1'b0), .SI(1'b0), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_L flop_tied (.CLK(1'b0), .D(d[4]), .QN(q[4]));
  TIEHIx1_ASAP7_75t_L tie (.H(tie_high));
  DFFASRHQNx1_ASAP7_75t_L sync_first (.CLK(core_clk), .D(tie_high), .RESETN(core_rst_n), .SETN(tie_high), .QN(sync_n));
  DFFASRHQNx1_ASAP7_75t_L sync_second (.CLK(core_clk), .D(sync_n), .RESETN(core_rst_n), .SETN(tie_high), .QN());
endmodule
