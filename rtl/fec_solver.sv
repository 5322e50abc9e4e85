// ============================================================================
// fec_solver.sv : erasure solver for one or two lost fragments
// ============================================================================

module fec_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // request
  input  logic         start,
  input  logic [13:0]  received,
  input  logic [3:0]   count,
  input  logic         p_received,
  input  logic         q_received,
  input  logic [111:0] coef,

  // result, valid from done until the next start
  output logic         busy,
  output logic         done,
  output logic         recoverable,
  output logic [1:0]   missing,
  output logic [3:0]   index_x,
  output logic [3:0]   index_y,
  output logic [7:0]   a_x,
  output logic [7:0]   b_x,
  output logic [7:0]   a_y,
  output logic [7:0]   b_y
);

  // ==========================================================================
  // GF(2^8) arithmetic, polynomial 0x11D
  // ==========================================================================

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

  // Built from the powers of alpha, with entry 0 mapped to 0
  function automatic logic [255:0][7:0] inverse_table();
    logic [255:0][7:0] table_out;
    logic [254:0][7:0] power;
    power[0] = 8'h01;
    for (int i = 1; i < 255; i++) begin
      power[i] = gf_multiply(power[i-1], 8'h02);
    end
    table_out[0] = 8'h00;
    for (int i = 0; i < 255; i++) begin
      table_out[power[i]] = power[(255 - i) % 255];
    end
    return table_out;
  endfunction

  localparam logic [255:0][7:0] INVERSE = inverse_table();

  // ==========================================================================
  // Step sequence
  // ==========================================================================

  // A start restarts the sequence, so only the latest request completes
  logic [5:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 6'b000000;
    end else if (start) begin
      step <= 6'b000001;
    end else begin
      step <= {step[4:0], 1'b0};
    end
  end

  assign busy = |step[4:0];
  assign done = step[5];

  // ==========================================================================
  // Step 0: capture the request
  // ==========================================================================

  logic        capture_clk;
  logic [13:0] lost;
  logic        p_seen;
  logic        q_seen;
  logic [111:0] table_copy;
  logic [13:0] in_block;

  fec_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_comb begin
    for (int j = 0; j < 14; j++) begin
      in_block[j] = (4'(j) < count);
    end
  end

  always_ff @(posedge capture_clk) begin
    lost       <= ~received & in_block;
    p_seen     <= p_received;
    q_seen     <= q_received;
    table_copy <= coef;
  end

  // ==========================================================================
  // Step 1: lowest two lost indices
  // ==========================================================================

  logic        find_clk;
  logic [13:0] first_hot;
  logic [13:0] second_hot;
  logic [13:0] rest;
  logic        beyond_two;
  logic [13:0] hot_x;
  logic [13:0] hot_y;

  always_comb begin
    logic seen_first;
    logic seen_second;
    seen_first  = 1'b0;
    seen_second = 1'b0;
    for (int j = 0; j < 14; j++) begin
      first_hot[j] = lost[j] & ~seen_first;
      seen_first   = seen_first | lost[j];
    end
    rest = lost & ~first_hot;
    for (int j = 0; j < 14; j++) begin
      second_hot[j] = rest[j] & ~seen_second;
      seen_second   = seen_second | rest[j];
    end
    beyond_two = |(rest & ~second_hot);
  end

  fec_clock_gate u_find_gate (
    .clk         (clk),
    .enable      (step[0]),
    .test_enable (scan_en),
    .gated_clk   (find_clk)
  );

  always_ff @(posedge find_clk) begin
    hot_x <= first_hot;
    hot_y <= second_hot;
    if (beyond_two) begin
      missing <= 2'd3;
    end else if (|second_hot) begin
      missing <= 2'd2;
    end else if (|first_hot) begin
      missing <= 2'd1;
    end else begin
      missing <= 2'd0;
    end
  end

  // ==========================================================================
  // Step 2: coefficients and indices of the lost fragments
  // ==========================================================================

  logic       select_clk;
  logic [7:0] pick_x;
  logic [7:0] pick_y;
  logic [3:0] number_x;
  logic [3:0] number_y;
  logic [7:0] coef_x;
  logic [7:0] coef_y;

  always_comb begin
    pick_x   = 8'h00;
    pick_y   = 8'h00;
    number_x = 4'd0;
    number_y = 4'd0;
    for (int j = 0; j < 14; j++) begin
      pick_x   = pick_x | (table_copy[8*j +: 8] & {8{hot_x[j]}});
      pick_y   = pick_y | (table_copy[8*j +: 8] & {8{hot_y[j]}});
      number_x = number_x | (4'(j) & {4{hot_x[j]}});
      number_y = number_y | (4'(j) & {4{hot_y[j]}});
    end
  end

  fec_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (step[1]),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    coef_x  <= pick_x;
    coef_y  <= pick_y;
    index_x <= number_x;
    index_y <= number_y;
  end

  // ==========================================================================
  // Step 3: rule check and inverse operand
  // ==========================================================================

  logic       check_clk;
  logic       rules_met;
  logic       solvable;
  logic       single_p;
  logic [7:0] operand;

  always_comb begin
    case (missing)
      2'd0: rules_met = 1'b1;
      2'd1: rules_met = p_seen | (q_seen & (coef_x != 8'h00));
      2'd2: rules_met = p_seen & q_seen & (coef_x != 8'h00) & (coef_y != 8'h00) & (coef_x != coef_y);
      default: rules_met = 1'b0;
    endcase
  end

  fec_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (step[2]),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    solvable <= rules_met;
    single_p <= p_seen;
    if (missing == 2'd2) begin
      operand <= coef_x ^ coef_y;
    end else begin
      operand <= coef_x;
    end
  end

  // ==========================================================================
  // Step 4: inverse
  // ==========================================================================

  logic       inverse_clk;
  logic [7:0] inverse;

  fec_clock_gate u_inverse_gate (
    .clk         (clk),
    .enable      (step[3]),
    .test_enable (scan_en),
    .gated_clk   (inverse_clk)
  );

  always_ff @(posedge inverse_clk) begin
    inverse <= INVERSE[operand];
  end

  // ==========================================================================
  // Step 5: rebuild coefficients
  // ==========================================================================

  logic       result_clk;
  logic [7:0] scaled_y;

  assign scaled_y = gf_multiply(coef_y, inverse);

  fec_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (step[4]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    recoverable <= solvable;
    a_x         <= 8'h00;
    b_x         <= 8'h00;
    a_y         <= 8'h00;
    b_y         <= 8'h00;
    if (solvable && missing == 2'd1 && single_p) begin
      a_x <= 8'h01;
    end else if (solvable && missing == 2'd1) begin
      b_x <= inverse;
    end else if (solvable && missing == 2'd2) begin
      a_x <= scaled_y;
      b_x <= inverse;
      a_y <= scaled_y ^ 8'h01;
      b_y <= inverse;
    end
  end

endmodule
