// ============================================================================
// fec_host_pipe.sv : two register stages of the host-write bus
// ============================================================================

module fec_host_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_strb,
  input  logic         in_valid,
  output logic [511:0] out_data,
  output logic [63:0]  out_strb,
  output logic         out_valid
);

  // ==========================================================================
  // Valid flops
  // ==========================================================================

  // Free-running so that the bus clears as soon as it goes idle
  logic first_valid;
  logic second_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= in_valid;
      second_valid <= first_valid;
    end
  end

  assign out_valid = second_valid & rst_n;

  // ==========================================================================
  // Data and strobe stages, one gate per 64-bit group
  // ==========================================================================

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic        first_clk;
    logic        second_clk;
    logic [63:0] first_data;
    logic [7:0]  first_strb;
    logic [63:0] second_data;
    logic [7:0]  second_strb;

    // Stage 1 takes its enable straight from the port. These gates belong at
    // the north pins.
    fec_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    fec_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (first_valid),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_data <= in_data[64*g +: 64];
      first_strb <= in_strb[8*g +: 8];
    end

    always_ff @(posedge second_clk) begin
      second_data <= first_data;
      second_strb <= first_strb;
    end

    assign out_data[64*g +: 64] = second_data;
    assign out_strb[8*g +: 8]   = second_strb;
  end

endmodule
