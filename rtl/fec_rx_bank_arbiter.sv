// ============================================================================
// fec_rx_bank_arbiter.sv : RX decode sequence and bank access
// ============================================================================

module fec_rx_bank_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // closed blocks from the tracker
  input  logic         pending_valid,
  input  logic [1:0]   pending_slot,
  output logic         take,
  output logic         free_valid,
  output logic [1:0]   decode_slot,
  input  logic [3:0]   block_count,
  input  logic [1:0]   block_rows,
  input  logic [15:0]  block_id,
  input  logic [4:0]   block_last_beat,

  // solver
  output logic         solver_start,
  input  logic         solver_done,
  input  logic         solver_recoverable,
  input  logic [1:0]   solver_missing,
  input  logic [3:0]   solver_index_x,
  input  logic [3:0]   solver_index_y,
  input  logic [7:0]   solver_a_x,
  input  logic [7:0]   solver_b_x,
  input  logic [7:0]   solver_a_y,
  input  logic [7:0]   solver_b_y,

  // rebuild
  output logic         rebuild_start,
  output logic [1:0]   rebuild_slot,
  output logic [4:0]   rebuild_last_beat,
  output logic [7:0]   rebuild_coef_a,
  output logic [7:0]   rebuild_coef_b,
  output logic [31:0]  rebuild_tag,
  input  logic         rebuild_busy,
  input  logic         rebuild_reads_done,
  input  logic         rebuild_rd_valid,
  input  logic         rebuild_rd_odd,
  input  logic [5:0]   rebuild_rd_addr,

  // input stage
  input  logic         input_mid,
  input  logic         input_ready,
  input  logic         hold,
  input  logic         free_any,
  input  logic         fold_busy,
  output logic         stall_boundary,
  output logic         stall_now,
  output logic         inject,

  // fold accesses
  input  logic         fold_even_ce,
  input  logic         fold_even_we,
  input  logic [5:0]   fold_even_addr,
  input  logic         fold_odd_ce,
  input  logic         fold_odd_we,
  input  logic [5:0]   fold_odd_addr,

  // banks
  output logic         even_ce,
  output logic         even_we,
  output logic [5:0]   even_addr,
  output logic         odd_ce,
  output logic         odd_we,
  output logic [5:0]   odd_addr,

  // events
  output logic         event_rebuilt,
  output logic         event_unrecoverable
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    SOLVE,
    WAIT,
    PASS
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic [1:0] slot;
  logic       two_lost;
  logic       second_pending;
  logic [1:0] reads_left;
  logic       owned;
  logic       go;
  logic       release_now;
  logic       second_start;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The bank is free of folds at a fragment boundary once the input is
  // stopped and the last fold is written, or while a held beat waits for a
  // context that only this decode can free
  assign go = (phase == WAIT) & ~fold_busy & ~rebuild_busy & ((~input_ready & ~input_mid & ~hold) | (hold & ~free_any));

  // The rebuild signals reads_done once the read data of its last beat has
  // left the bank outputs, so the banks can go back to folding at once
  assign release_now  = (phase == PASS) & rebuild_reads_done & (reads_left == 2'd1);
  assign second_start = (phase == PASS) & second_pending & ~rebuild_busy;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (pending_valid) begin
          phase_next = START;
        end
      end
      START: begin
        phase_next = SOLVE;
      end
      SOLVE: begin
        if (solver_done) begin
          if (solver_recoverable & (solver_missing != 2'd0)) begin
            phase_next = WAIT;
          end else begin
            phase_next = IDLE;
          end
        end
      end
      WAIT: begin
        if (go) begin
          phase_next = PASS;
        end
      end
      PASS: begin
        if (release_now) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  // ==========================================================================
  // Decode registers
  // ==========================================================================

  logic decode_clk;

  fec_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (take | solver_done | go | second_start | rebuild_reads_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (!rst_n) begin
      slot           <= 2'd0;
      two_lost       <= 1'b0;
      second_pending <= 1'b0;
      reads_left     <= 2'd0;
    end else begin
      if (take) begin
        slot <= pending_slot;
      end
      if (solver_done) begin
        two_lost <= (solver_missing == 2'd2);
      end
      if (go) begin
        second_pending <= two_lost;
        reads_left     <= two_lost ? 2'd2 : 2'd1;
      end else begin
        if (second_start) begin
          second_pending <= 1'b0;
        end
        if (rebuild_reads_done & (reads_left != 2'd0)) begin
          reads_left <= reads_left - 2'd1;
        end
      end
    end
  end

  assign take         = (phase == IDLE) & pending_valid;
  assign decode_slot  = slot;
  assign solver_start = (phase == START);
  assign free_valid   = ((phase == SOLVE) & solver_done & ~(solver_recoverable & (solver_missing != 2'd0))) | release_now;

  // ==========================================================================
  // Rebuild passes
  // ==========================================================================

  logic [3:0] pass_index;

  // The second pass is queued while the first one reads, so the two rebuilt
  // fragments follow without a gap
  assign rebuild_start     = go | second_start;
  assign rebuild_slot      = slot;
  assign rebuild_last_beat = block_last_beat;
  assign pass_index        = (second_pending & (phase == PASS)) ? solver_index_y : solver_index_x;
  assign rebuild_coef_a    = (second_pending & (phase == PASS)) ? solver_a_y : solver_a_x;
  assign rebuild_coef_b    = (second_pending & (phase == PASS)) ? solver_b_y : solver_b_x;
  assign rebuild_tag       = {6'd0, block_rows, block_count, pass_index, block_id};

  // ==========================================================================
  // Input stalls and held beat
  // ==========================================================================

  assign owned          = (phase == PASS);
  assign stall_boundary = (phase == WAIT);
  assign stall_now      = owned & ~release_now;
  assign inject         = hold & free_any & ~owned;

  // ==========================================================================
  // Bank multiplexer
  // ==========================================================================

  assign even_ce   = owned ? (rebuild_rd_valid & ~rebuild_rd_odd) : fold_even_ce;
  assign even_we   = owned ? 1'b0 : fold_even_we;
  assign even_addr = owned ? rebuild_rd_addr : fold_even_addr;
  assign odd_ce    = owned ? (rebuild_rd_valid & rebuild_rd_odd) : fold_odd_ce;
  assign odd_we    = owned ? 1'b0 : fold_odd_we;
  assign odd_addr  = owned ? rebuild_rd_addr : fold_odd_addr;

  // ==========================================================================
  // Events
  // ==========================================================================

  assign event_rebuilt       = rebuild_start;
  assign event_unrecoverable = (phase == SOLVE) & solver_done & ~solver_recoverable;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(owned && (fold_even_ce || fold_odd_ce)));
      assert (!(rebuild_rd_valid && !owned));
    end
  end

endmodule
