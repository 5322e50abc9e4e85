// ============================================================================
// fec_xprop_tb.sv : control outputs after reset, gate-level netlist
// ============================================================================

`timescale 1ns/1ps

module fec_xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 50;
  localparam int OUTPUTS      = 17;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // cfg_clk is core_clk divided by two, with rising edges together
  logic core_clk   = 1'b1;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #1.0 cfg_clk  = ~cfg_clk;

  // ==========================================================================
  // Idle inputs
  // ==========================================================================

  logic [255:0] tx_in_tdata       = '0;
  logic [31:0]  tx_in_tkeep       = '0;
  logic [31:0]  tx_in_tuser       = '0;
  logic         tx_in_tlast       = 1'b0;
  logic         tx_in_tvalid      = 1'b0;
  logic         tx_out_tready     = 1'b1;
  logic [255:0] rx_in_tdata       = '0;
  logic [31:0]  rx_in_tkeep       = '0;
  logic [31:0]  rx_in_tuser       = '0;
  logic         rx_in_tlast       = 1'b0;
  logic         rx_in_tvalid      = 1'b0;
  logic         rx_out_tready     = 1'b1;
  logic         rx_rebuild_tready = 1'b1;
  logic [511:0] host_in_data      = '0;
  logic [63:0]  host_in_strb      = '0;
  logic         host_in_valid     = 1'b0;
  logic [11:0]  axil_awaddr       = '0;
  logic         axil_awvalid      = 1'b0;
  logic [31:0]  axil_wdata        = '0;
  logic [3:0]   axil_wstrb        = '0;
  logic         axil_wvalid       = 1'b0;
  logic         axil_bready       = 1'b1;
  logic [11:0]  axil_araddr       = '0;
  logic         axil_arvalid      = 1'b0;
  logic         axil_rready       = 1'b1;
  logic         scan_en           = 1'b0;
  logic         test_mode         = 1'b0;
  logic [31:0]  scan_in           = '0;

  // ==========================================================================
  // Outputs
  // ==========================================================================

  wire          tx_in_tready;
  wire  [255:0] tx_out_tdata;
  wire  [31:0]  tx_out_tkeep;
  wire  [31:0]  tx_out_tuser;
  wire          tx_out_tlast;
  wire          tx_out_tvalid;
  wire          rx_in_tready;
  wire  [255:0] rx_out_tdata;
  wire  [31:0]  rx_out_tkeep;
  wire  [31:0]  rx_out_tuser;
  wire          rx_out_tlast;
  wire          rx_out_tvalid;
  wire  [255:0] rx_rebuild_tdata;
  wire  [31:0]  rx_rebuild_tkeep;
  wire  [31:0]  rx_rebuild_tuser;
  wire          rx_rebuild_tlast;
  wire          rx_rebuild_tvalid;
  wire  [511:0] host_out_data;
  wire  [63:0]  host_out_strb;
  wire          host_out_valid;
  wire          axil_awready;
  wire          axil_wready;
  wire  [1:0]   axil_bresp;
  wire          axil_bvalid;
  wire          axil_arready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          axil_rvalid;
  wire  [31:0]  scan_out;

  iseran_fec dut (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .tx_in_tdata       (tx_in_tdata),
    .tx_in_tkeep       (tx_in_tkeep),
    .tx_in_tuser       (tx_in_tuser),
    .tx_in_tlast       (tx_in_tlast),
    .tx_in_tvalid      (tx_in_tvalid),
    .tx_in_tready      (tx_in_tready),
    .tx_out_tdata      (tx_out_tdata),
    .tx_out_tkeep      (tx_out_tkeep),
    .tx_out_tuser      (tx_out_tuser),
    .tx_out_tlast      (tx_out_tlast),
    .tx_out_tvalid     (tx_out_tvalid),
    .tx_out_tready     (tx_out_tready),
    .rx_in_tdata       (rx_in_tdata),
    .rx_in_tkeep       (rx_in_tkeep),
    .rx_in_tuser       (rx_in_tuser),
    .rx_in_tlast       (rx_in_tlast),
    .rx_in_tvalid      (rx_in_tvalid),
    .rx_in_tready      (rx_in_tready),
    .rx_out_tdata      (rx_out_tdata),
    .rx_out_tkeep      (rx_out_tkeep),
    .rx_out_tuser      (rx_out_tuser),
    .rx_out_tlast      (rx_out_tlast),
    .rx_out_tvalid     (rx_out_tvalid),
    .rx_out_tready     (rx_out_tready),
    .rx_rebuild_tdata  (rx_rebuild_tdata),
    .rx_rebuild_tkeep  (rx_rebuild_tkeep),
    .rx_rebuild_tuser  (rx_rebuild_tuser),
    .rx_rebuild_tlast  (rx_rebuild_tlast),
    .rx_rebuild_tvalid (rx_rebuild_tvalid),
    .rx_rebuild_tready (rx_rebuild_tready),
    .host_in_data      (host_in_data),
    .host_in_strb      (host_in_strb),
    .host_in_valid     (host_in_valid),
    .host_out_data     (host_out_data),
    .host_out_strb     (host_out_strb),
    .host_out_valid    (host_out_valid),
    .axil_awaddr       (axil_awaddr),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_bresp        (axil_bresp),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_araddr       (axil_araddr),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  bit [OUTPUTS-1:0] seen_unknown;
  int               unknown_count;

  task automatic check(input int index, input string name, input logic [31:0] value,
                       input int width, input int cycle);
    string bits;
    if ($isunknown(value) && !seen_unknown[index]) begin
      seen_unknown[index] = 1'b1;
      unknown_count++;
      bits = $sformatf("%b", value);
      $display("XPROP unknown %s = %s at cycle %0d after release", name,
               bits.substr(32 - width, 31), cycle);
    end
  endtask

  task automatic check_outputs(input int cycle);
    check(0,  "tx_in_tready",      tx_in_tready,      1,  cycle);
    check(1,  "tx_out_tvalid",     tx_out_tvalid,     1,  cycle);
    check(2,  "tx_out_tlast",      tx_out_tlast,      1,  cycle);
    check(3,  "rx_in_tready",      rx_in_tready,      1,  cycle);
    check(4,  "rx_out_tvalid",     rx_out_tvalid,     1,  cycle);
    check(5,  "rx_out_tlast",      rx_out_tlast,      1,  cycle);
    check(6,  "rx_rebuild_tvalid", rx_rebuild_tvalid, 1,  cycle);
    check(7,  "rx_rebuild_tlast",  rx_rebuild_tlast,  1,  cycle);
    check(8,  "host_out_valid",    host_out_valid,    1,  cycle);
    check(9,  "axil_awready",      axil_awready,      1,  cycle);
    check(10, "axil_wready",       axil_wready,       1,  cycle);
    check(11, "axil_arready",      axil_arready,      1,  cycle);
    check(12, "axil_bvalid",       axil_bvalid,       1,  cycle);
    check(13, "axil_rvalid",       axil_rvalid,       1,  cycle);
    check(14, "axil_bresp",        axil_bresp,        2,  cycle);
    check(15, "axil_rresp",        axil_rresp,        2,  cycle);
    check(16, "scan_out",          scan_out,          32, cycle);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Resets are released and outputs sampled on falling edges of core_clk,
  // where neither clock has an edge.
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end

    $display("xprop_unknown_outputs %0d", unknown_count);
    if (unknown_count == 0) begin
      $display("XPROP PASS: every control output known for %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("XPROP FAIL: %0d control outputs unknown after reset", unknown_count);
    end
    $finish;
  end

  initial begin
    #(10.0 * (RESET_CYCLES + CHECK_CYCLES + 10));
    $display("XPROP FAIL: watchdog expired");
    $finish;
  end

endmodule
