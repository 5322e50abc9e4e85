// ============================================================================
// fec_rx_path.sv : receive path, tracker, syndromes and rebuild
// ============================================================================

module fec_rx_path #(
  parameter int REBUILD_LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // rx_in
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic [31:0]  in_tuser,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,

  // rx_out
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic [31:0]  out_tuser,
  output logic         out_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,

  // rx_rebuild
  output logic [255:0] rebuild_tdata,
  output logic [31:0]  rebuild_tkeep,
  output logic [31:0]  rebuild_tuser,
  output logic         rebuild_tlast,
  output logic         rebuild_tvalid,
  input  logic         rebuild_tready,

  // configuration
  input  logic [15:0]  timeout,
  input  logic [111:0] coef_copy0,
  input  logic [111:0] coef_copy1,
  input  logic         coef_current,
  output logic [1:0]   coef_in_use,

  // counter events, one-cycle pulses
  output logic [9:0]   events,

  // even bank, S1 and S2 macros
  output logic         even_ce,
  output logic         even_we,
  output logic [5:0]   even_addr,
  output logic [255:0] even_wdata_s1,
  output logic [255:0] even_wdata_s2,
  input  logic [255:0] even_rdata_s1,
  input  logic [255:0] even_rdata_s2,

  // odd bank, S1 and S2 macros
  output logic         odd_ce,
  output logic         odd_we,
  output logic [5:0]   odd_addr,
  output logic [255:0] odd_wdata_s1,
  output logic [255:0] odd_wdata_s2,
  input  logic [255:0] odd_rdata_s1,
  input  logic [255:0] odd_rdata_s2
);

endmodule
