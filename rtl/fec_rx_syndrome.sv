// ============================================================================
// fec_rx_syndrome.sv : RX syndrome lanes and bank read-modify-write
// ============================================================================

module fec_rx_syndrome (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beat in its lookup cycle
  input  logic         load,
  input  logic         row1_load,
  input  logic         row2_load,
  input  logic         coef_load,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_keep,
  input  logic [4:0]   beat_number,
  input  logic         fold_valid,
  input  logic [1:0]   fold_slot,
  input  logic         fold_row1,
  input  logic         fold_row2,
  input  logic [7:0]   fold_coef,
  input  logic         clear_valid,
  input  logic [1:0]   clear_slot,
  output logic         busy,

  // even bank
  output logic         even_ce,
  output logic         even_we,
  output logic [5:0]   even_addr,
  output logic [255:0] even_wdata_s1,
  output logic [255:0] even_wdata_s2,
  input  logic [255:0] even_rdata_s1,
  input  logic [255:0] even_rdata_s2,

  // odd bank
  output logic         odd_ce,
  output logic         odd_we,
  output logic [5:0]   odd_addr,
  output logic [255:0] odd_wdata_s1,
  output logic [255:0] odd_wdata_s2,
  input  logic [255:0] odd_rdata_s1,
  input  logic [255:0] odd_rdata_s2
);

  function automatic logic [7:0] gf_multiply(input logic [7:0] x, input logic [7:0] y);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = x;
    for (int i = 0; i < 8; i++) begin
      if (y[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  logic         operand_valid;
  logic [1:0]   operand_slot;
  logic [4:0]   operand_beat;
  logic         operand_row1;
  logic         operand_row2;
  logic [31:0]  operand_keep;
  logic [255:0] operand_row1_data;
  logic [255:0] operand_row2_data;
  logic [7:0]   operand_coef [4];
  logic         control_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= fold_valid;
    end
  end

  fec_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    operand_slot <= fold_slot;
    operand_beat <= beat_number;
    operand_row1 <= fold_row1;
    operand_row2 <= fold_row2;
    operand_keep <= beat_keep;
  end

  for (genvar g = 0; g < 4; g++) begin : g_operand
    logic row1_clk;
    logic coef_clk;
    (* keep *) logic [7:0] coef_copy;

    fec_clock_gate u_row1_gate (
      .clk         (clk),
      .enable      (row1_load & (|beat_keep[8*g +: 8])),
      .test_enable (scan_en),
      .gated_clk   (row1_clk)
    );

    logic [63:0] row1_q;

    always_ff @(posedge row1_clk) begin
      row1_q <= beat_data[64*g +: 64];
    end

    assign operand_row1_data[64*g +: 64] = row1_q;

    fec_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (coef_load),
      .test_enable (scan_en),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      coef_copy <= fold_coef;
    end

    assign operand_coef[g] = coef_copy;
  end

  // Multiplier operands hold unless their own byte is kept and row two folds
  for (genvar i = 0; i < 32; i++) begin : g_lane_operand
    logic row2_clk;

    fec_clock_gate u_row2_gate (
      .clk         (clk),
      .enable      (row2_load & beat_keep[i]),
      .test_enable (scan_en),
      .gated_clk   (row2_clk)
    );

    logic [7:0] row2_q;

    always_ff @(posedge row2_clk) begin
      row2_q <= beat_data[8*i +: 8];
    end

    assign operand_row2_data[8*i +: 8] = row2_q;
  end

  // ==========================================================================
  // Written-beat maps
  // ==========================================================================

  logic [31:0] written_map [4];
  logic        clear_pending;
  logic [1:0]  clear_pending_slot;
  logic        operand_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending      <= 1'b0;
      clear_pending_slot <= 2'd0;
    end else begin
      clear_pending      <= clear_valid;
      clear_pending_slot <= clear_slot;
    end
  end

  // The clear of an opening block lands with its first fold; until then the
  // map of that slot reads as empty
  assign operand_written = written_map[operand_slot][operand_beat] & ~(clear_pending & (clear_pending_slot == operand_slot));

  for (genvar s = 0; s < 4; s++) begin : g_map
    logic map_clk;
    logic fold_here;
    logic clear_here;

    assign fold_here  = operand_valid & (operand_slot == 2'(s));
    assign clear_here = clear_pending & (clear_pending_slot == 2'(s));

    fec_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (fold_here | clear_here),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    logic [31:0] map_q;

    always_ff @(posedge map_clk) begin
      for (int b = 0; b < 32; b++) begin
        if (fold_here && operand_beat == 5'(b)) begin
          map_q[b] <= 1'b1;
        end else if (clear_here) begin
          map_q[b] <= 1'b0;
        end
      end
    end

    assign written_map[s] = map_q;
  end

  // ==========================================================================
  // Products and bank read
  // ==========================================================================

  logic [255:0] product;

  for (genvar i = 0; i < 32; i++) begin : g_product
    assign product[8*i +: 8] = gf_multiply(operand_row2_data[8*i +: 8], operand_coef[i/8]);
  end

  // ==========================================================================
  // Write stage
  // ==========================================================================

  logic         write_valid;
  logic         write_odd;
  logic [5:0]   write_addr;
  logic [31:0]  write_keep;
  logic [255:0] term1;
  logic [255:0] term2;
  logic [255:0] masked1;
  logic [255:0] masked2;
  logic [255:0] written_mask;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= operand_valid;
    end
  end

  fec_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_odd  <= operand_beat[0];
    write_addr <= {operand_slot, operand_beat[4:1]};
    write_keep <= operand_keep;
  end

  for (genvar g = 0; g < 4; g++) begin : g_write
    logic flags_clk;
    logic term1_clk;
    logic term2_clk;
    (* keep *) logic row1_enable;
    (* keep *) logic row2_enable;
    (* keep *) logic written;

    fec_clock_gate u_flags_gate (
      .clk         (clk),
      .enable      (operand_valid),
      .test_enable (scan_en),
      .gated_clk   (flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      row1_enable <= operand_row1;
      row2_enable <= operand_row2;
      written     <= operand_written;
    end

    fec_clock_gate u_term1_gate (
      .clk         (clk),
      .enable      (operand_valid & operand_row1 & (|operand_keep[8*g +: 8])),
      .test_enable (scan_en),
      .gated_clk   (term1_clk)
    );

    logic [63:0] term1_q;
    logic [63:0] term2_q;

    always_ff @(posedge term1_clk) begin
      term1_q <= operand_row1_data[64*g +: 64];
    end

    fec_clock_gate u_term2_gate (
      .clk         (clk),
      .enable      (operand_valid & operand_row2 & (|operand_keep[8*g +: 8])),
      .test_enable (scan_en),
      .gated_clk   (term2_clk)
    );

    always_ff @(posedge term2_clk) begin
      term2_q <= product[64*g +: 64];
    end

    assign term1[64*g +: 64] = term1_q;
    assign term2[64*g +: 64] = term2_q;

    // Both terms are masked by the registered keep and row enable, because
    // the held operands still carry bytes of an earlier beat
    for (genvar i = 8 * g; i < 8 * g + 8; i++) begin : g_byte
      assign masked1[8*i +: 8] = term1[8*i +: 8] & {8{write_keep[i] & row1_enable}};
      assign masked2[8*i +: 8] = term2[8*i +: 8] & {8{write_keep[i] & row2_enable}};
    end

    assign written_mask[64*g +: 64] = {64{written}};
  end

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  logic [5:0] operand_addr;

  assign operand_addr = {operand_slot, operand_beat[4:1]};

  assign even_ce   = (operand_valid & ~operand_beat[0]) | (write_valid & ~write_odd);
  assign even_we   = write_valid & ~write_odd;
  assign even_addr = even_we ? write_addr : operand_addr;
  assign odd_ce    = (operand_valid & operand_beat[0]) | (write_valid & write_odd);
  assign odd_we    = write_valid & write_odd;
  assign odd_addr  = odd_we ? write_addr : operand_addr;

  // Read data to the write pins through the mask and one XOR
  assign even_wdata_s1 = (even_rdata_s1 & written_mask) ^ masked1;
  assign even_wdata_s2 = (even_rdata_s2 & written_mask) ^ masked2;
  assign odd_wdata_s1  = (odd_rdata_s1 & written_mask) ^ masked1;
  assign odd_wdata_s2  = (odd_rdata_s2 & written_mask) ^ masked2;

  assign busy = operand_valid | write_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(operand_valid && write_valid && (operand_beat[0] == write_odd)));
    end
  end

endmodule
