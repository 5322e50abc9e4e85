// ============================================================================
// checks_xprop_bad.v : ports of iseran_fec with two unknown outputs
// ============================================================================
// expect: xprop_unknown_outputs 2

module iseran_fec (core_clk, cfg_clk, core_rst_n, cfg_rst_n, tx_in_tdata, tx_in_tkeep, tx_in_tuser,
  tx_in_tlast, tx_in_tvalid, tx_in_tready, tx_out_tdata, tx_out_tkeep, tx_out_tuser, tx_out_tlast,
  tx_out_tvalid, tx_out_tready, rx_in_tdata, rx_in_tkeep, rx_in_tuser, rx_in_tlast, rx_in_tvalid,
  rx_in_tready, rx_out_tdata, rx_out_tkeep, rx_out_tuser, rx_out_tlast, rx_out_tvalid, rx_out_tready,
  rx_rebuild_tdata, rx_rebuild_tkeep, rx_rebuild_tuser, rx_rebuild_tlast, rx_rebuild_tvalid,
  rx_rebuild_tready, host_in_data, host_in_strb, host_in_valid, host_out_data, host_out_strb,
  host_out_valid, axil_awaddr, axil_awvalid, axil_awready, axil_wdata, axil_wstrb, axil_wvalid,
  axil_wready, axil_bresp, axil_bvalid, axil_bready, axil_araddr, axil_arvalid, axil_arready,
  axil_rdata, axil_rresp, axil_rvalid, axil_rready, scan_en, test_mode, scan_in, scan_out);
  input          core_clk;
  input          cfg_clk;
  input          core_rst_n;
  input          cfg_rst_n;
  input  [255:0] tx_in_tdata;
  input  [31:0]  tx_in_tkeep;
  input  [31:0]  tx_in_tuser;
  input          tx_in_tlast;
  input          tx_in_tvalid;
  output         tx_in_tready;
  output [255:0] tx_out_tdata;
  output [31:0]  tx_out_tkeep;
  output [31:0]  tx_out_tuser;
  output         tx_out_tlast;
  output         tx_out_tvalid;
  input          tx_out_tready;
  input  [255:0] rx_in_tdata;
  input  [31:0]  rx_in_tkeep;
  input  [31:0]  rx_in_tuser;
  input          rx_in_tlast;
  input          rx_in_tvalid;
  output         rx_in_tready;
  output [255:0] rx_out_tdata;
  output [31:0]  rx_out_tkeep;
  output [31:0]  rx_out_tuser;
  output         rx_out_tlast;
  output         rx_out_tvalid;
  input          rx_out_tready;
  output [255:0] rx_rebuild_tdata;
  output [31:0]  rx_rebuild_tkeep;
  output [31:0]  rx_rebuild_tuser;
  output         rx_rebuild_tlast;
  output         rx_rebuild_tvalid;
  input          rx_rebuild_tready;
  input  [511:0] host_in_data;
  input  [63:0]  host_in_strb;
  input          host_in_valid;
  output [511:0] host_out_data;
  output [63:0]  host_out_strb;
  output         host_out_valid;
  input  [11:0]  axil_awaddr;
  input          axil_awvalid;
  output         axil_awready;
  input  [31:0]  axil_wdata;
  input  [3:0]   axil_wstrb;
  input          axil_wvalid;
  output         axil_wready;
  output [1:0]   axil_bresp;
  output         axil_bvalid;
  input          axil_bready;
  input  [11:0]  axil_araddr;
  input          axil_arvalid;
  output         axil_arready;
  output [31:0]  axil_rdata;
  output [1:0]   axil_rresp;
  output         axil_rvalid;
  input          axil_rready;
  input          scan_en;
  input          test_mode;
  input  [31:0]  scan_in;
  output [31:0]  scan_out;
  wire           tie_low;
  wire           ready_n;

  TIELOx1_ASAP7_75t_L tie (.L(tie_low));

  // tx_in_tready comes from a flop that no reset reaches
  DFFHQNx1_ASAP7_75t_L ready_flop (.CLK(core_clk), .D(ready_n), .QN(ready_n));
  BUFx2_ASAP7_75t_SL ready_buffer (.A(ready_n), .Y(tx_in_tready));

  // tx_out_tvalid comes from a flop that the reset clears
  DFFHQNx1_ASAP7_75t_L valid_flop (.CLK(core_clk), .D(core_rst_n), .QN(tx_out_tvalid));

  // axil_bresp is left undriven
  assign tx_out_tlast      = tie_low;
  assign rx_in_tready      = tie_low;
  assign rx_out_tvalid     = tie_low;
  assign rx_out_tlast      = tie_low;
  assign rx_rebuild_tvalid = tie_low;
  assign rx_rebuild_tlast  = tie_low;
  assign host_out_valid    = tie_low;
  assign axil_awready      = tie_low;
  assign axil_wready       = tie_low;
  assign axil_bvalid       = tie_low;
  assign axil_arready      = tie_low;
  assign axil_rresp        = {2{tie_low}};
  assign axil_rvalid       = tie_low;
  assign scan_out          = {32{tie_low}};
endmodule
