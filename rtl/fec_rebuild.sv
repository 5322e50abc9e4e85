// ============================================================================
// fec_rebuild.sv : rebuild lanes, a*S1 + b*S2 per byte
// ============================================================================

module fec_rebuild #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // pass request
  input  logic         start,
  input  logic [1:0]   slot,
  input  logic [4:0]   last_beat,
  input  logic [7:0]   coef_a,
  input  logic [7:0]   coef_b,
  input  logic [31:0]  tag,
  output logic         busy,
  output logic         reads_done,

  // bank reads, data returns in the next cycle
  output logic         rd_valid,
  output logic         rd_odd,
  output logic [5:0]   rd_addr,
  input  logic [255:0] even_s1,
  input  logic [255:0] even_s2,
  input  logic [255:0] odd_s1,
  input  logic [255:0] odd_s2,

  // rx_rebuild
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic [31:0]  out_tuser,
  output logic         out_tlast,
  output logic         out_tvalid,
  input  logic         out_tready
);

endmodule
