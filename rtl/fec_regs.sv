// ============================================================================
// fec_regs.sv : AXI4-Lite registers, coefficient tables, counters
// ============================================================================

module fec_regs #(
  parameter int REBUILD_LANES = 32
) (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // AXI4-Lite slave
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  // TX configuration, core side
  output logic [15:0]  tx_timeout,
  output logic [111:0] tx_coef_copy0,
  output logic [111:0] tx_coef_copy1,
  output logic         tx_coef_current,
  input  logic [1:0]   tx_coef_in_use,
  input  logic [6:0]   tx_events,

  // RX configuration, core side
  output logic [15:0]  rx_timeout,
  output logic [111:0] rx_coef_copy0,
  output logic [111:0] rx_coef_copy1,
  output logic         rx_coef_current,
  input  logic [1:0]   rx_coef_in_use,
  input  logic [9:0]   rx_events
);

endmodule
