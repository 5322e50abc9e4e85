// ============================================================================
// fec_solver.sv : erasure solver for one or two lost fragments
// ============================================================================

module fec_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // request
  input  logic         start,
  input  logic [13:0]  received,
  input  logic [3:0]   count,
  input  logic         p_received,
  input  logic         q_received,
  input  logic [111:0] coef,

  // result, valid from done until the next start
  output logic         busy,
  output logic         done,
  output logic         recoverable,
  output logic [1:0]   missing,
  output logic [3:0]   index_x,
  output logic [3:0]   index_y,
  output logic [7:0]   a_x,
  output logic [7:0]   b_x,
  output logic [7:0]   a_y,
  output logic [7:0]   b_y
);

endmodule
