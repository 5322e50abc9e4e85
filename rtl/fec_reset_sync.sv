// ============================================================================
// fec_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module fec_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // The only flops with an asynchronous clear; they stay off the scan chains
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Scan modes drive the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : stage2_n;

endmodule
