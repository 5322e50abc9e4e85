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
  input  logic [1:0]   rx_coef_in_use,
  input  logic [9:0]   rx_events
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  // Word addresses, byte offset divided by four
  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_CAPABILITY = 10'h001;
  localparam logic [9:0] WORD_CONTROL    = 10'h002;
  localparam logic [9:0] WORD_STATUS     = 10'h003;
  localparam logic [9:0] WORD_TX_TIMEOUT = 10'h004;
  localparam logic [9:0] WORD_RX_TIMEOUT = 10'h005;
  localparam logic [9:0] WORD_SHADOW     = 10'h008;
  localparam logic [9:0] WORD_COMMITTED  = 10'h010;
  localparam logic [9:0] WORD_TX_COUNTER = 10'h040;
  localparam logic [9:0] WORD_RX_COUNTER = 10'h050;

  localparam int TX_COUNTERS = 7;
  localparam int RX_COUNTERS = 10;
  localparam int COUNTERS    = TX_COUNTERS + RX_COUNTERS;

  localparam logic [31:0]  ID_VALUE      = 32'h4645_4301;
  localparam logic [31:0]  CAPABILITY    = {10'd0, 2'd2, 4'd14, 4'd4, 4'd4, 8'(REBUILD_LANES)};
  // RX waits 512 cycles longer, for the parity of a block that timed out
  localparam logic [15:0]  TX_TIMEOUT_RESET = 16'h1000;
  localparam logic [15:0]  RX_TIMEOUT_RESET = 16'h1200;

  // alpha^j for j = 0 to 13, entry 0 in the low byte
  localparam logic [111:0] DEFAULT_TABLE = 112'h87CD_E874_3A1D_8040_2010_0804_0201;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // An address that is not a word address matches no register
  function automatic logic is_mapped(input logic [11:0] address);
    logic [9:0] word;
    logic       mapped;
    word   = address[11:2];
    mapped = (word <= WORD_RX_TIMEOUT);
    mapped = mapped | (word >= WORD_SHADOW && word < WORD_COMMITTED + 10'd8);
    mapped = mapped | (word >= WORD_TX_COUNTER && word < WORD_TX_COUNTER + 10'(TX_COUNTERS));
    mapped = mapped | (word >= WORD_RX_COUNTER && word < WORD_RX_COUNTER + 10'(RX_COUNTERS));
    return mapped & (address[1:0] == 2'b00);
  endfunction

  function automatic logic [1:0] response(input logic [11:0] address, input logic core_in_reset, input logic refused);
    if (!is_mapped(address)) begin
      return RESP_DECERR;
    end else if ((address[11:2] >= WORD_TX_COUNTER && core_in_reset) || refused) begin
      return RESP_SLVERR;
    end else begin
      return RESP_OKAY;
    end
  endfunction

  // ==========================================================================
  // Resets across the domains
  // ==========================================================================

  // Each domain sees the other's reset only through a flop of its own clock,
  // so that every register it reaches takes one value of it at an edge
  logic core_in_reset_q;
  logic cfg_running_q;

  always_ff @(posedge cfg_clk) begin
    core_in_reset_q <= ~core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    cfg_running_q <= cfg_rst_n;
  end

  // ==========================================================================
  // Write channel, cfg_clk
  // ==========================================================================

  logic        aw_held;
  logic        w_held;
  logic        aw_take;
  logic        w_take;
  logic        perform;
  logic        write_hit;
  logic        write_ok;
  logic        refused;
  logic [1:0]  busy;
  logic        bvalid_q;
  logic        aw_clk;
  logic        w_clk;
  logic [11:0] write_address;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  assign axil_awready = cfg_rst_n & ~aw_held & ~axil_bvalid;
  assign axil_wready  = cfg_rst_n & ~w_held & ~axil_bvalid;
  assign aw_take      = axil_awvalid & axil_awready;
  assign w_take       = axil_wvalid & axil_wready;
  assign perform      = aw_held & w_held;

  fec_clock_gate u_aw_gate (
    .clk         (cfg_clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  fec_clock_gate u_w_gate (
    .clk         (cfg_clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge aw_clk) begin
    write_address <= axil_awaddr;
  end

  assign write_word = write_address[11:2];
  assign write_hit  = perform & is_mapped(write_address);

  // While a direction's load is pending, its shadow table and commit bit
  // refuse writes, so the load never takes a table changed after the commit
  always_comb begin
    refused = 1'b0;
    for (int d = 0; d < 2; d++) begin
      if (busy[d] && (write_word >= WORD_SHADOW + 10'(4*d)) && (write_word < WORD_SHADOW + 10'(4*d + 4))) begin
        refused = 1'b1;
      end
      if (busy[d] && (write_word == WORD_CONTROL) && write_strb[0] && write_data[d]) begin
        refused = 1'b1;
      end
    end
  end

  assign write_ok = write_hit & ~refused;

  always_ff @(posedge w_clk) begin
    write_data <= axil_wdata;
    write_strb <= axil_wstrb;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_held  <= 1'b0;
      w_held   <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      aw_held  <= (aw_held & ~perform) | aw_take;
      w_held   <= (w_held & ~perform) | w_take;
      bvalid_q <= perform | (bvalid_q & ~axil_bready);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      axil_bresp <= RESP_OKAY;
    end else if (perform) begin
      axil_bresp <= response(write_address, core_in_reset_q, refused);
    end
  end

  // Held low from the assertion of a cfg reset, not one edge later
  assign axil_bvalid = bvalid_q & cfg_rst_n;

  // ==========================================================================
  // Configuration registers, cfg_clk
  // ==========================================================================

  logic [15:0]  timeout [2];
  logic [111:0] shadow [2];
  logic [111:0] committed [2];
  logic [1:0]   commit_pulse;
  logic [1:0]   commit_write;
  logic         rx_target;

  // Direction 0 is TX, 1 is RX
  for (genvar d = 0; d < 2; d++) begin : g_direction
    logic         timeout_clk;
    logic         commit_clk;
    logic         commit_now;
    logic [15:0]  timeout_q;
    logic [111:0] committed_q;
    logic         pulse_q;

    assign commit_now      = write_ok & (write_word == WORD_CONTROL) & write_strb[0] & write_data[d];
    assign commit_write[d] = commit_now;

    fec_clock_gate u_timeout_gate (
      .clk         (cfg_clk),
      .enable      (~cfg_rst_n | (write_ok & (write_word == WORD_TX_TIMEOUT + 10'(d)))),
      .test_enable (scan_en),
      .gated_clk   (timeout_clk)
    );

    always_ff @(posedge timeout_clk) begin
      if (!cfg_rst_n) begin
        timeout_q <= (d == 0) ? TX_TIMEOUT_RESET : RX_TIMEOUT_RESET;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (write_strb[b]) begin
            timeout_q[8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end
    end

    assign timeout[d] = timeout_q;

    // Shadow table, one gate per word
    for (genvar w = 0; w < 4; w++) begin : g_shadow
      localparam int BYTES = (w == 3) ? 2 : 4;
      logic shadow_clk;
      logic [8*BYTES-1:0] shadow_word;

      fec_clock_gate u_shadow_gate (
        .clk         (cfg_clk),
        .enable      (~cfg_rst_n | (write_ok & (write_word == WORD_SHADOW + 10'(4*d + w)))),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
      );

      always_ff @(posedge shadow_clk) begin
        if (!cfg_rst_n) begin
          shadow_word <= DEFAULT_TABLE[32*w +: 8*BYTES];
        end else begin
          for (int b = 0; b < BYTES; b++) begin
            if (write_strb[b]) begin
              shadow_word[8*b +: 8] <= write_data[8*b +: 8];
            end
          end
        end
      end

      assign shadow[d][32*w +: 8*BYTES] = shadow_word;
    end

    // Committed table
    fec_clock_gate u_commit_gate (
      .clk         (cfg_clk),
      .enable      (~cfg_rst_n | commit_now),
      .test_enable (scan_en),
      .gated_clk   (commit_clk)
    );

    always_ff @(posedge commit_clk) begin
      if (!cfg_rst_n) begin
        committed_q <= DEFAULT_TABLE;
      end else begin
        committed_q <= shadow[d];
      end
    end

    assign committed[d] = committed_q;

    // Commit request to the core, one cfg cycle long
    always_ff @(posedge cfg_clk) begin
      if (!cfg_rst_n) begin
        pulse_q <= 1'b0;
      end else begin
        pulse_q <= commit_now;
      end
    end

    assign commit_pulse[d] = pulse_q;
  end

  // RX copy named by the commit; busy keeps it stable until the load
  logic target_clk;

  fec_clock_gate u_target_gate (
    .clk         (cfg_clk),
    .enable      (~cfg_rst_n | commit_write[1]),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (!cfg_rst_n) begin
      rx_target <= 1'b0;
    end else begin
      rx_target <= write_data[2];
    end
  end

  assign tx_timeout = timeout[0];
  assign rx_timeout = timeout[1];

  // ==========================================================================
  // Core copies, core_clk
  // ==========================================================================

  logic [1:0]   load_pending;
  logic [1:0]   current;
  logic         initialize;
  logic [111:0] copy [2][2];
  logic [1:0]   in_use [2];
  logic [1:0]   target;

  // The copies and their meaning outlast a reset of either domain alone,
  // because the far end of the link still relies on them. Only both resets
  // together bring back the default table.
  assign initialize = ~core_rst_n & ~cfg_running_q;

  assign in_use[0] = tx_coef_in_use;
  assign in_use[1] = rx_coef_in_use;

  for (genvar d = 0; d < 2; d++) begin : g_copies
    logic request;
    logic wanted;
    logic load;
    logic seen_q;
    logic pending_q;
    logic current_q;

    // A commit pulse lasts two core cycles, and writes are at least three
    // cfg cycles apart. Each rising edge is therefore one commit.
    assign request = commit_pulse[d] & ~seen_q;

    // A cfg reset drops a load that has not happened yet. During a core
    // reset no block uses a copy, so a pending load takes place at once.
    assign wanted = (pending_q | request) & cfg_running_q;

    // TX loads the copy that is not current and then uses it. RX loads the
    // copy named by the commit, and current_q records it for STATUS.
    assign target[d] = (d == 0) ? ~current_q : rx_target;
    assign load      = wanted & ~in_use[d][target[d]];

    always_ff @(posedge core_clk) begin
      seen_q <= commit_pulse[d];
    end

    always_ff @(posedge core_clk) begin
      if (initialize) begin
        pending_q <= 1'b0;
        current_q <= 1'b0;
      end else begin
        pending_q <= wanted & ~load;
        if (load) begin
          current_q <= target[d];
        end
      end
    end

    assign load_pending[d] = pending_q;
    assign current[d]      = current_q;

    for (genvar c = 0; c < 2; c++) begin : g_copy
      logic         copy_clk;
      logic [111:0] copy_q;

      fec_clock_gate u_copy_gate (
        .clk         (core_clk),
        .enable      (initialize | (load & (target[d] == 1'(c)))),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        copy_q <= committed[d];
      end

      assign copy[d][c] = copy_q;
    end
  end

  assign tx_coef_copy0   = copy[0][0];
  assign tx_coef_copy1   = copy[0][1];
  assign tx_coef_current = current[0];
  assign rx_coef_copy0   = copy[1][0];
  assign rx_coef_copy1   = copy[1][1];

  // Busy from the commit until the load, as cfg flops see it
  assign busy = load_pending | commit_pulse;

  // ==========================================================================
  // Status counters, core_clk
  // ==========================================================================

  // Events are registered first, to give the counter gates enables from flops
  logic [COUNTERS-1:0] event_q;
  logic [31:0]         counter [COUNTERS];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {rx_events, tx_events};
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    fec_clock_gate u_counter_gate (
      .clk         (core_clk),
      .enable      (~core_rst_n | event_q[i]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // ==========================================================================
  // Read channel, cfg_clk
  // ==========================================================================

  logic        ar_held;
  logic        ar_take;
  logic        ar_clk;
  logic        r_clk;
  logic        rvalid_q;
  logic [11:0] read_address;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [31:0] status;

  assign axil_arready = cfg_rst_n & ~ar_held & ~rvalid_q;
  assign ar_take      = axil_arvalid & axil_arready;

  fec_clock_gate u_ar_gate (
    .clk         (cfg_clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    read_address <= axil_araddr;
  end

  assign read_word = read_address[11:2];

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ar_held  <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      ar_held  <= ar_take;
      rvalid_q <= ar_held | (rvalid_q & ~axil_rready);
    end
  end

  // Bytes 2 and 3 of word 3 read as zero
  logic [127:0] padded_shadow [2];
  logic [127:0] padded_committed [2];

  for (genvar d = 0; d < 2; d++) begin : g_padded
    assign padded_shadow[d]    = {16'd0, shadow[d]};
    assign padded_committed[d] = {16'd0, committed[d]};
  end

  // Core-domain values are sampled straight into cfg flops. The clocks are
  // synchronous and these paths are timed over one core period.
  assign status = {26'd0, current[1], current[0], 1'b0, core_in_reset_q, busy};

  always_comb begin
    read_value = 32'd0;
    if (read_word == WORD_ID) begin
      read_value = ID_VALUE;
    end
    if (read_word == WORD_CAPABILITY) begin
      read_value = CAPABILITY;
    end
    if (read_word == WORD_STATUS) begin
      read_value = status;
    end
    for (int d = 0; d < 2; d++) begin
      if (read_word == WORD_TX_TIMEOUT + 10'(d)) begin
        read_value = {16'd0, timeout[d]};
      end
      for (int w = 0; w < 4; w++) begin
        if (read_word == WORD_SHADOW + 10'(4*d + w)) begin
          read_value = padded_shadow[d][32*w +: 32];
        end
        if (read_word == WORD_COMMITTED + 10'(4*d + w)) begin
          read_value = padded_committed[d][32*w +: 32];
        end
      end
    end
    for (int i = 0; i < TX_COUNTERS; i++) begin
      if (read_word == WORD_TX_COUNTER + 10'(i)) begin
        read_value = counter[i];
      end
    end
    for (int i = 0; i < RX_COUNTERS; i++) begin
      if (read_word == WORD_RX_COUNTER + 10'(i)) begin
        read_value = counter[TX_COUNTERS + i];
      end
    end
  end

  // Also open in reset, so that the response clears before the first read
  fec_clock_gate u_r_gate (
    .clk         (cfg_clk),
    .enable      (ar_held | ~cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    if (!cfg_rst_n) begin
      axil_rresp <= RESP_OKAY;
    end else begin
      axil_rresp <= response(read_address, core_in_reset_q, 1'b0);
    end
    if (!cfg_rst_n) begin
      axil_rdata <= 32'd0;
    end else if (response(read_address, core_in_reset_q, 1'b0) == RESP_OKAY) begin
      axil_rdata <= read_value;
    end else begin
      axil_rdata <= 32'd0;
    end
  end

  assign axil_rvalid = rvalid_q & cfg_rst_n;

endmodule
