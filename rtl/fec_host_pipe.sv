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

endmodule
