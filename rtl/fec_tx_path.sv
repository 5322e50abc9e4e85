// ============================================================================
// fec_tx_path.sv : transmit path, tracker and encoder
// ============================================================================

module fec_tx_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // tx_in
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic [31:0]  in_tuser,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,

  // tx_out
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic [31:0]  out_tuser,
  output logic         out_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,

  // configuration
  input  logic [15:0]  timeout,
  input  logic [111:0] coef_copy0,
  input  logic [111:0] coef_copy1,
  input  logic         coef_current,
  output logic [1:0]   coef_in_use,

  // counter events, one-cycle pulses
  output logic [6:0]   events,

  // even bank, P and Q macros
  output logic         even_ce,
  output logic         even_we,
  output logic [5:0]   even_addr,
  output logic [255:0] even_wdata_p,
  output logic [255:0] even_wdata_q,
  input  logic [255:0] even_rdata_p,
  input  logic [255:0] even_rdata_q,

  // odd bank, P and Q macros
  output logic         odd_ce,
  output logic         odd_we,
  output logic [5:0]   odd_addr,
  output logic [255:0] odd_wdata_p,
  output logic [255:0] odd_wdata_q,
  input  logic [255:0] odd_rdata_p,
  input  logic [255:0] odd_rdata_q
);

endmodule
