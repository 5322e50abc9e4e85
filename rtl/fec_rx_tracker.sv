// ============================================================================
// fec_rx_tracker.sv : RX block contexts, history and classification
// ============================================================================

module fec_rx_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // configuration
  input  logic [15:0]  timeout,
  output logic [1:0]   coef_in_use,

  // beat in its lookup cycle
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_coded,
  input  logic         beat_inject,
  input  logic         beat_held,
  input  logic [25:0]  beat_tag,
  input  logic         beat_table,
  input  logic [4:0]   beat_number,

  // classification and fold decision
  output logic [1:0]   beat_class,
  output logic         beat_fold,
  output logic [1:0]   beat_slot,
  output logic         beat_copy,
  output logic         hold_start,
  output logic         open_valid,
  output logic [1:0]   open_slot,
  output logic         next_row1,
  output logic         next_row2,

  // context state for the input stage
  output logic [3:0]   occupied,
  output logic [63:0]  context_ids,
  output logic [2:0]   free_count,
  output logic         free_any,

  // decode
  output logic         pending_valid,
  output logic [1:0]   pending_slot,
  input  logic         take,
  input  logic         free_valid,
  input  logic [1:0]   free_slot,
  input  logic [1:0]   query_slot,
  output logic [13:0]  query_received,
  output logic [3:0]   query_count,
  output logic [1:0]   query_rows,
  output logic         query_p,
  output logic         query_q,
  output logic         query_copy,
  output logic [4:0]   query_last_beat,
  output logic [15:0]  query_id,

  // events
  output logic         event_data,
  output logic         event_parity,
  output logic         event_duplicate,
  output logic         event_late,
  output logic         event_complete,
  output logic         event_timeout,
  output logic         event_evicted
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] OPEN     = 2'd1;
  localparam logic [1:0] CLOSING  = 2'd2;
  localparam logic [1:0] DECODING = 2'd3;

  localparam logic [1:0] CLASS_NEW       = 2'd0;
  localparam logic [1:0] CLASS_OPEN      = 2'd1;
  localparam logic [1:0] CLASS_DUPLICATE = 2'd2;
  localparam logic [1:0] CLASS_LATE      = 2'd3;

  // Member of a set that opened before every other member
  function automatic logic [3:0] oldest_of(input logic [3:0] members, input logic [3:0][3:0] order);
    logic [3:0] result;
    for (int i = 0; i < 4; i++) begin
      result[i] = members[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          result[i] = result[i] & (~members[j] | order[i][j]);
        end
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] lowest_of(input logic [3:0] members);
    logic [3:0] result;
    logic       seen;
    seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      result[i] = members[i] & ~seen;
      seen      = seen | members[i];
    end
    return result;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    logic [1:0] result;
    result = 2'd0;
    for (int i = 0; i < 4; i++) begin
      result = result | (2'(i) & {2{onehot[i]}});
    end
    return result;
  endfunction

  // ==========================================================================
  // Context registers
  // ==========================================================================

  logic [1:0]       state      [4];
  logic [15:0]      block_id   [4];
  logic [3:0]       count      [4];
  logic [1:0]       rows       [4];
  logic [13:0]      received   [4];
  logic             p_received [4];
  logic             q_received [4];
  logic             copy       [4];
  logic [4:0]       last_beat  [4];
  logic             expired    [4];
  logic             solvable   [4];
  logic [3:0][3:0]  older;    // [i][j] set when context i opened before j

  logic [3:0] free_map;
  logic [3:0] live;
  logic [3:0] parity_all;
  logic [3:0] parity_some;
  logic [3:0] decodable;
  logic [3:0] closing;
  logic [3:0] expired_open;

  for (genvar i = 0; i < 4; i++) begin : g_map
    assign free_map[i]             = (state[i] == FREE);
    assign occupied[i]             = ~free_map[i];
    assign live[i]                 = (state[i] == OPEN) & ~expired[i];
    assign parity_all[i]           = live[i] & p_received[i] & (q_received[i] | (rows[i] != 2'd2));
    assign parity_some[i]          = live[i] & (p_received[i] | q_received[i]);
    assign decodable[i]            = live[i] & solvable[i];
    assign closing[i]              = (state[i] == CLOSING);
    assign expired_open[i]         = (state[i] == OPEN) & expired[i];
    assign context_ids[16*i +: 16] = block_id[i];
  end

  assign free_any = |free_map;

  always_comb begin
    free_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      free_count = free_count + {2'b00, free_map[i]};
    end
  end

  // ==========================================================================
  // Tag fields
  // ==========================================================================

  logic [15:0] tag_id;
  logic [3:0]  tag_index;
  logic [3:0]  tag_count;
  logic [1:0]  tag_rows;
  logic        tag_p;
  logic        tag_q;
  logic        tag_data;
  logic [13:0] tag_onehot;
  logic        lookup;

  assign tag_id    = beat_tag[15:0];
  assign tag_index = beat_tag[19:16];
  assign tag_count = beat_tag[23:20];
  assign tag_rows  = beat_tag[25:24];
  assign tag_p     = (tag_index == 4'd14);
  assign tag_q     = (tag_index == 4'd15);
  assign tag_data  = ~tag_p & ~tag_q;
  assign lookup    = beat_valid & beat_first & beat_coded;

  always_comb begin
    for (int j = 0; j < 14; j++) begin
      tag_onehot[j] = tag_data & (tag_index == 4'(j));
    end
  end

  // ==========================================================================
  // Lookup against the contexts
  // ==========================================================================

  logic [3:0]  match;
  logic        match_any;
  logic        hit_open;
  logic [1:0]  hit_slot;
  logic [13:0] hit_received;
  logic        hit_p;
  logic        hit_q;
  logic [3:0]  hit_count;
  logic        hit_copy;

  for (genvar i = 0; i < 4; i++) begin : g_match
    assign match[i] = occupied[i] & (block_id[i] == tag_id);
  end

  assign match_any = |match;
  assign hit_open  = |(match & live);
  assign hit_slot  = encode(match);

  always_comb begin
    hit_received = 14'd0;
    hit_p        = 1'b0;
    hit_q        = 1'b0;
    hit_count    = 4'd0;
    hit_copy     = 1'b0;
    for (int i = 0; i < 4; i++) begin
      hit_received = hit_received | (received[i] & {14{match[i]}});
      hit_p        = hit_p | (p_received[i] & match[i]);
      hit_q        = hit_q | (q_received[i] & match[i]);
      hit_count    = hit_count | (count[i] & {4{match[i]}});
      hit_copy     = hit_copy | (copy[i] & match[i]);
    end
  end

  // ==========================================================================
  // History window
  // ==========================================================================

  logic [15:0] highest;
  logic        highest_valid;
  logic [63:0] closed;
  logic [15:0] behind;
  logic        in_window;
  logic        newer;
  logic        closed_bit;

  // behind = H - ID; newer when ID - H lies in 1..32767
  assign behind     = highest - tag_id;
  assign in_window  = (behind < 16'd64);
  assign newer      = behind[15] & (|behind[14:0]);
  assign closed_bit = closed[tag_id[5:0]];

  // ==========================================================================
  // Classification
  // ==========================================================================

  logic       is_new;
  logic       is_open;
  logic       is_duplicate;
  logic       already;
  logic       beyond;
  logic [1:0] class_code;

  assign is_new       = ~match_any & (~highest_valid | newer | (in_window & ~closed_bit));
  assign already      = (|(hit_received & tag_onehot)) | (tag_p & hit_p) | (tag_q & hit_q);
  assign beyond       = tag_data & (tag_index >= hit_count);
  assign is_open      = hit_open & ~already & ~beyond;
  assign is_duplicate = hit_open & already;

  always_comb begin
    if (is_new) begin
      class_code = CLASS_NEW;
    end else if (is_open) begin
      class_code = CLASS_OPEN;
    end else if (is_duplicate) begin
      class_code = CLASS_DUPLICATE;
    end else begin
      class_code = CLASS_LATE;
    end
  end

  // ==========================================================================
  // Allocation, eviction and completion
  // ==========================================================================

  logic [3:0]  allocate;
  logic [3:0]  evict_pick;
  logic        open_new;
  logic        open_hit;
  logic        fold;
  logic [1:0]  fold_slot;
  logic        evict;
  logic [3:0]  lowered_count;
  logic [13:0] received_after;
  logic [13:0] in_block;
  logic        complete_hit;
  logic        complete_new;

  // Fragments are sprayed over many paths, so data can follow its parity. A
  // block that misses no more data than it holds parity rows can be solved
  // now; of the rest, a block with its parity is the likeliest to wait for
  // data that was lost
  always_comb begin
    if (|decodable) begin
      evict_pick = oldest_of(decodable, older);
    end else if (|parity_all) begin
      evict_pick = oldest_of(parity_all, older);
    end else if (|parity_some) begin
      evict_pick = oldest_of(parity_some, older);
    end else begin
      evict_pick = oldest_of(live, older);
    end
  end

  assign allocate   = lowest_of(free_map);

  assign open_new   = lookup & is_new & free_any;
  assign open_hit   = lookup & is_open;
  assign fold       = open_new | open_hit;
  assign fold_slot  = is_new ? encode(allocate) : hit_slot;
  assign hold_start = lookup & ~beat_inject & is_new & ~free_any;
  assign evict      = hold_start & (&live);

  // A parity count below k means the sender coded fewer fragments
  assign lowered_count  = (~tag_data & (tag_count < hit_count)) ? tag_count : hit_count;
  assign received_after = hit_received | tag_onehot;

  always_comb begin
    for (int j = 0; j < 14; j++) begin
      in_block[j] = (4'(j) < lowered_count);
    end
  end

  assign complete_hit = &(received_after | ~in_block);
  assign complete_new = tag_data & (tag_count == 4'd1);

  // Whether the parity rows received so far rebuild every missing data
  // fragment, kept with the context so that eviction reads one flag
  logic [13:0] missing_after;
  logic        missing_some;
  logic        missing_two;
  logic        missing_three;
  logic [1:0]  rows_after;
  logic        solvable_after;
  logic        solvable_new;

  assign missing_after = ~received_after & in_block;

  always_comb begin
    missing_some  = 1'b0;
    missing_two   = 1'b0;
    missing_three = 1'b0;
    for (int j = 0; j < 14; j++) begin
      missing_three = missing_three | (missing_after[j] & missing_two);
      missing_two   = missing_two | (missing_after[j] & missing_some);
      missing_some  = missing_some | missing_after[j];
    end
  end

  assign rows_after     = {1'b0, hit_p | tag_p} + {1'b0, hit_q | tag_q};
  assign solvable_after = (rows_after == 2'd2) ? ~missing_three :
                          (rows_after == 2'd1) ? ~missing_two : ~missing_some;

  // A new block holds one fragment: k missing after a parity row, k - 1
  // after data, which leaves it complete or open with no row
  assign solvable_new   = (tag_count <= {3'b000, ~tag_data});

  // ==========================================================================
  // Per-context events of this cycle
  // ==========================================================================

  logic [3:0] new_here;
  logic [3:0] hit_here;
  logic [3:0] complete_here;
  logic [3:0] evict_here;
  logic [3:0] timeout_here;
  logic [3:0] take_here;
  logic [3:0] free_here;
  logic [3:0] extend_here;
  logic [3:0] pending_pick;

  logic       fragment_fold;
  logic [1:0] fragment_slot;
  logic       fragment_row1;
  logic       fragment_row2;
  logic [1:0] fragment_class;

  assign pending_pick  = oldest_of(closing, older);
  assign pending_valid = |closing;
  assign pending_slot  = encode(pending_pick);

  for (genvar i = 0; i < 4; i++) begin : g_here
    assign new_here[i]      = open_new & allocate[i];
    assign hit_here[i]      = open_hit & match[i];
    assign complete_here[i] = hit_here[i] & complete_hit;
    assign evict_here[i]    = evict & evict_pick[i];
    assign take_here[i]     = take & pending_pick[i];
    assign free_here[i]     = free_valid & (free_slot == 2'(i));
    assign extend_here[i]   = beat_valid & ~beat_first & fragment_fold & (fragment_slot == 2'(i));
  end

  // Timeouts are closed one per cycle; an expired block already counts as
  // closed for the lookup, so the order among them does not matter
  assign timeout_here = lowest_of(expired_open);

  // ==========================================================================
  // Held beat
  // ==========================================================================

  // A held block's timer counts from the cycle its first beat was accepted,
  // so the cycles spent waiting for a context are added when it opens
  logic [15:0] held_cycles;
  logic [15:0] open_timer;
  logic        open_expired;
  logic        held_clk;

  fec_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (lookup | beat_held),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (hold_start) begin
      held_cycles <= 16'd1;
    end else if (beat_held & (held_cycles != 16'hFFFF)) begin
      held_cycles <= held_cycles + 16'd1;
    end
  end

  always_comb begin
    if (beat_inject) begin
      open_timer   = (held_cycles > 16'hFFFD) ? 16'hFFFF : held_cycles + 16'd2;
      open_expired = (timeout != 16'd0) & ({1'b0, held_cycles} + 17'd1 >= {1'b0, timeout});
    end else begin
      open_timer   = 16'd2;
      open_expired = (timeout == 16'd1);
    end
  end

  // ==========================================================================
  // Context state
  // ==========================================================================

  for (genvar i = 0; i < 4; i++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[i] <= FREE;
      end else if (new_here[i]) begin
        state[i] <= complete_new ? FREE : OPEN;
      end else if (complete_here[i]) begin
        state[i] <= FREE;
      end else if (evict_here[i] | timeout_here[i]) begin
        state[i] <= CLOSING;
      end else if (take_here[i]) begin
        state[i] <= DECODING;
      end else if (free_here[i]) begin
        state[i] <= FREE;
      end
    end
  end

  // ==========================================================================
  // Context fields
  // ==========================================================================

  for (genvar i = 0; i < 4; i++) begin : g_context
    logic        field_clk;
    logic        timer_clk;
    logic        beat_clk;
    logic [15:0] id_q;
    logic [3:0]  count_q;
    logic [1:0]  rows_q;
    logic        copy_q;
    logic [13:0] received_q;
    logic        p_q;
    logic        q_q;
    logic [15:0] timer_q;
    logic        expired_q;
    logic [4:0]  last_beat_q;
    logic        solvable_q;

    fec_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (lookup),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (new_here[i]) begin
        id_q       <= tag_id;
        count_q    <= tag_count;
        rows_q     <= tag_rows;
        copy_q     <= beat_table;
        received_q <= tag_onehot;
        p_q        <= tag_p;
        q_q        <= tag_q;
        solvable_q <= solvable_new;
      end else if (hit_here[i]) begin
        count_q    <= lowered_count;
        received_q <= received_after;
        p_q        <= p_q | tag_p;
        q_q        <= q_q | tag_q;
        solvable_q <= solvable_after;
      end
    end

    fec_clock_gate u_timer_gate (
      .clk         (clk),
      .enable      (lookup | (state[i] == OPEN)),
      .test_enable (scan_en),
      .gated_clk   (timer_clk)
    );

    // The timer starts at 2 because the context is written one cycle after
    // the first beat is accepted; a fragment accepted in the cycle the count
    // reaches the timeout is then classed late
    always_ff @(posedge timer_clk) begin
      if (new_here[i]) begin
        timer_q   <= open_timer;
        expired_q <= open_expired;
      end else if (state[i] == OPEN) begin
        if (timer_q != 16'hFFFF) begin
          timer_q <= timer_q + 16'd1;
        end
        expired_q <= expired_q | ((timeout != 16'd0) & (timer_q >= timeout));
      end
    end

    fec_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (beat_valid),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (new_here[i]) begin
        last_beat_q <= 5'd0;
      end else if (extend_here[i] & (beat_number > last_beat_q)) begin
        last_beat_q <= beat_number;
      end
    end

    assign block_id[i]   = id_q;
    assign count[i]      = count_q;
    assign rows[i]       = rows_q;
    assign copy[i]       = copy_q;
    assign received[i]   = received_q;
    assign p_received[i] = p_q;
    assign q_received[i] = q_q;
    assign expired[i]    = expired_q;
    assign solvable[i]   = solvable_q;
    assign last_beat[i]  = last_beat_q;
  end

  // ==========================================================================
  // Opening order
  // ==========================================================================

  logic age_clk;

  fec_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (lookup | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        for (int j = 0; j < 4; j++) begin
          if (new_here[n] && j != n) begin
            older[j][n] <= 1'b1;
            older[n][j] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // History update
  // ==========================================================================

  logic        advance;
  logic [15:0] ahead;
  logic [5:0]  range_start;
  logic [63:0] from_start;
  logic [63:0] up_to_id;
  logic [63:0] clear_mask;
  logic [63:0] set_context;
  logic [63:0] set_tag;
  logic [3:0]  context_closes;
  logic [3:0]  context_in_window;
  logic        history_clk;

  assign advance     = open_new & (~highest_valid | newer);
  assign ahead       = tag_id - highest;
  assign range_start = highest[5:0] + 6'd1;

  // IDs from H+1 to the new H enter the window as never opened
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      from_start[j] = (6'(j) >= range_start);
      up_to_id[j]   = (6'(j) <= tag_id[5:0]);
    end
    if (~highest_valid | (ahead >= 16'd64)) begin
      clear_mask = '1;
    end else if (range_start <= tag_id[5:0]) begin
      clear_mask = from_start & up_to_id;
    end else begin
      clear_mask = from_start | up_to_id;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_window
    logic [15:0] distance;
    assign distance             = highest - block_id[i];
    assign context_in_window[i] = (distance < 16'd64);
    assign context_closes[i]    = complete_here[i] | evict_here[i] | timeout_here[i];
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      set_context[j] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        set_context[j] = set_context[j] | (context_closes[i] & context_in_window[i] & (block_id[i][5:0] == 6'(j)));
      end
      set_tag[j] = open_new & complete_new & (tag_id[5:0] == 6'(j));
    end
  end

  fec_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (lookup | (|expired_open) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // A context leaving the window shares its position with an ID entering it,
  // so the clear wins over a context's set; a block that completes on its
  // opening fragment is set after the clear
  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      highest_valid <= 1'b0;
    end else begin
      if (advance) begin
        highest       <= tag_id;
        highest_valid <= 1'b1;
      end
      if (advance) begin
        closed <= ((closed | set_context) & ~clear_mask) | set_tag;
      end else begin
        closed <= closed | set_context | set_tag;
      end
    end
  end

  // ==========================================================================
  // Current fragment
  // ==========================================================================

  logic row1;
  logic row2;
  logic fragment_clk;

  assign row1 = tag_data | tag_p;
  assign row2 = tag_q | (tag_data & (tag_rows == 2'd2));

  fec_clock_gate u_fragment_gate (
    .clk         (clk),
    .enable      ((beat_valid & beat_first) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fragment_clk)
  );

  always_ff @(posedge fragment_clk) begin
    if (!rst_n) begin
      fragment_fold  <= 1'b0;
      fragment_slot  <= 2'd0;
      fragment_row1  <= 1'b0;
      fragment_row2  <= 1'b0;
      fragment_class <= CLASS_NEW;
    end else begin
      fragment_fold  <= fold;
      fragment_slot  <= fold_slot;
      fragment_row1  <= row1;
      fragment_row2  <= row2;
      fragment_class <= beat_coded ? class_code : CLASS_NEW;
    end
  end

  assign beat_class = beat_first ? (beat_coded ? class_code : CLASS_NEW) : fragment_class;
  assign beat_fold  = beat_valid & (beat_first ? fold : fragment_fold);
  assign beat_slot  = beat_first ? fold_slot : fragment_slot;
  assign beat_copy  = is_new ? beat_table : hit_copy;
  assign next_row1  = fragment_fold & fragment_row1;
  assign next_row2  = fragment_fold & fragment_row2;

  assign open_valid = open_new;
  assign open_slot  = encode(allocate);

  // ==========================================================================
  // Decode queries and table use
  // ==========================================================================

  // A first beat in its lookup counts too, so that a block never opens in
  // the cycle in which its copy is loaded
  always_comb begin
    coef_in_use[0] = lookup & ~beat_table;
    coef_in_use[1] = lookup & beat_table;
    for (int i = 0; i < 4; i++) begin
      coef_in_use[0] = coef_in_use[0] | (occupied[i] & ~copy[i]);
      coef_in_use[1] = coef_in_use[1] | (occupied[i] & copy[i]);
    end
  end

  assign query_received  = received[query_slot];
  assign query_count     = count[query_slot];
  assign query_rows      = rows[query_slot];
  assign query_p         = p_received[query_slot];
  assign query_q         = q_received[query_slot];
  assign query_copy      = copy[query_slot];
  assign query_last_beat = last_beat[query_slot];
  assign query_id        = block_id[query_slot];

  // ==========================================================================
  // Events
  // ==========================================================================

  logic counted;

  // The re-run for a held beat repeats a classification already counted
  assign counted = lookup & ~beat_inject;

  assign event_data      = counted & tag_data & (is_new | is_open);
  assign event_parity    = counted & ~tag_data & (is_new | is_open);
  assign event_duplicate = counted & is_duplicate;
  assign event_late      = counted & ~is_new & ~is_open & ~is_duplicate;
  assign event_complete  = (open_new & complete_new) | (open_hit & complete_hit);
  assign event_timeout   = |timeout_here;
  assign event_evicted   = evict;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_inject && beat_valid && !open_new));
      assert (!(take && !pending_valid));
    end
  end

endmodule
