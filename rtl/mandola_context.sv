// One chain-walk context with its null-aware evaluator.
module mandola_context
  import mandola_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           discard,
  input  logic                           scan_en,

  // ALLOCATION AND LOAD
  input  logic                           allocate,
  input  logic                           load,
  input  logic [SLOT_W-1:0]              load_slot,
  input  logic [KEY_W-1:0]               load_key,
  input  logic [ROW_ID_W-1:0]            load_row_id,
  input  logic                           load_null,
  input  logic                           load_head_valid,
  input  logic [ENTRY_W-1:0]             load_head_index,
  output logic                           idle,
  output logic                           idle_next,

  // GROUP STATE
  input  logic                           build_empty,
  input  logic                           build_null,
  input  logic                           left_outer,
  input  logic                           not_exists,

  // ENTRY READ
  output logic [NUM_BANKS-1:0]           request_bank,     // one-hot, low when not requesting
  output logic [WORD_W-1:0]              request_address,
  input  logic                           granted,
  input  logic [NUM_BANKS-1:0]           bank_grant_hit,   // the bank's registered grant names this context
  input  logic [NUM_BANKS-1:0][ROW_W-1:0] bank_read_data,

  // RESULT
  output logic                           emit_row,
  output logic                           emit_empty,
  output logic                           emit_cont,
  output logic [ROW_W-1:0]               result_row,
  output logic                           result_last,
  output logic [SLOT_W-1:0]              slot,
  output logic                           first_sent,
  input  logic                           result_taken
);

  typedef enum logic [2:0] {
    STATE_FREE,
    STATE_ALLOCATED,
    STATE_REQUEST,
    STATE_WAIT,
    STATE_EMIT
  } state_t;

  typedef enum logic [1:0] {
    RESULT_EMPTY,
    RESULT_SURVIVOR,
    RESULT_MATCH,
    RESULT_NULL_PADDED
  } result_t;

  // CONTROL
  state_t  state_q;
  state_t  state_next;
  result_t result_q;
  result_t result_next;
  logic    last_q;           // the row in hand is the probe's last
  logic    last_next;
  logic    held_valid_q;     // a match is held while the walk looks ahead
  logic    held_valid_next;
  logic    first_sent_q;     // first row left through the row port with more set
  logic    first_sent_next;
  logic    emit_row_q;
  logic    emit_empty_q;
  logic    emit_cont_q;
  logic [NUM_BANKS-1:0] request_bank_q;   // one-hot
  logic [NUM_BANKS-1:0] request_bank_next;

  // PROBE AND WALK DATA
  logic                probe_clk;
  logic                walk_clk;
  logic [SLOT_W-1:0]   slot_q;
  logic [KEY_W-1:0]    key_q;
  logic [ROW_ID_W-1:0] row_id_q;
  logic                null_q;
  logic [ENTRY_W-1:0]  entry_q;
  logic [ROW_ID_W-1:0] held_row_id_q;

  // ENTRY WORD
  logic [1:0]          bank;
  logic [ROW_W-1:0]    entry_word;
  logic                entry_match;
  logic [ROW_ID_W-1:0] entry_row_id;
  logic [ENTRY_W-1:0]  entry_next;
  logic                entry_next_valid;
  logic                capture;
  logic [1:0]          bank_next;

  assign bank = entry_q[1:0];
  assign entry_word = bank_read_data[bank];
  assign entry_match = entry_word[ENTRY_KEY_LSB +: KEY_W] == key_q;
  assign entry_row_id = entry_word[ENTRY_ROW_ID_LSB +: ROW_ID_W];
  assign entry_next = entry_word[ENTRY_NEXT_LSB +: ENTRY_W];
  assign entry_next_valid = entry_word[ENTRY_NEXT_VALID];

  assign capture = state_q == STATE_WAIT && bank_grant_hit[bank];

  // NEXT BANK REQUEST
  always_comb begin
    bank_next = bank;
    if (load) begin
      bank_next = load_head_index[1:0];
    end else if (capture && !(entry_match && held_valid_q)) begin
      bank_next = entry_next[1:0];
    end
    request_bank_next = '0;
    request_bank_next[bank_next] = state_next == STATE_REQUEST;
  end

  // NEXT STATE
  always_comb begin
    state_next = state_q;
    result_next = result_q;
    last_next = last_q;
    held_valid_next = held_valid_q;
    first_sent_next = first_sent_q;

    unique case (state_q)
      STATE_FREE: begin
        if (allocate) begin
          state_next = STATE_ALLOCATED;
        end
      end

      STATE_ALLOCATED: begin
        if (load) begin
          last_next = 1'b1;
          state_next = STATE_EMIT;
          if (left_outer) begin
            result_next = RESULT_NULL_PADDED;
            if (!load_null && load_head_valid) begin
              state_next = STATE_REQUEST;
            end
          end else if (build_empty) begin
            result_next = RESULT_SURVIVOR;
          end else if (!not_exists && (build_null || load_null)) begin
            // In NOT EXISTS neither null suppresses the row: a null probe
            // arrives with load_head_valid low (the probe engine masks it),
            // so it survives below without walking.
            result_next = RESULT_EMPTY;
          end else if (load_head_valid) begin
            state_next = STATE_REQUEST;
          end else begin
            result_next = RESULT_SURVIVOR;
          end
        end
      end

      STATE_REQUEST: begin
        if (granted) begin
          state_next = STATE_WAIT;
        end
      end

      STATE_WAIT: begin
        if (capture) begin
          last_next = 1'b1;
          if (!left_outer) begin
            if (entry_match) begin
              state_next = STATE_EMIT;
              result_next = RESULT_EMPTY;
            end else if (entry_next_valid) begin
              state_next = STATE_REQUEST;
            end else begin
              state_next = STATE_EMIT;
              result_next = RESULT_SURVIVOR;
            end
          end else if (entry_match && held_valid_q) begin
            state_next = STATE_EMIT;
            result_next = RESULT_MATCH;
            last_next = 1'b0;
          end else if (entry_match) begin
            held_valid_next = 1'b1;
            result_next = RESULT_MATCH;
            state_next = state_t'(entry_next_valid ? STATE_REQUEST : STATE_EMIT);
          end else if (entry_next_valid) begin
            state_next = STATE_REQUEST;
          end else begin
            state_next = STATE_EMIT;
            result_next = result_t'(held_valid_q ? RESULT_MATCH : RESULT_NULL_PADDED);
          end
        end
      end

      STATE_EMIT: begin
        // After a row with more to follow, the walk reads the same entry
        // again to hold it as the next match, so a context never holds two.
        // A free context keeps no first_sent, since the owner queue matches
        // contexts by slot number and the slot numbers come round again.
        if (result_taken) begin
          held_valid_next = 1'b0;
          if (last_q) begin
            state_next = STATE_FREE;
            first_sent_next = 1'b0;
          end else begin
            state_next = STATE_REQUEST;
            first_sent_next = 1'b1;
          end
        end
      end
    endcase
  end

  // CONTROL REGISTERS
  // The emit flags and the one-hot bank request repeat what the state and
  // entry_q say. They are registered so that the arbiters start from flops,
  // away from entry_q's load of bank selects.
  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      state_q <= STATE_FREE;
      result_q <= RESULT_EMPTY;
      last_q <= 1'b1;
      held_valid_q <= 1'b0;
      first_sent_q <= 1'b0;
      emit_row_q <= 1'b0;
      emit_empty_q <= 1'b0;
      emit_cont_q <= 1'b0;
      request_bank_q <= '0;
    end else begin
      state_q <= state_next;
      result_q <= result_next;
      last_q <= last_next;
      held_valid_q <= held_valid_next;
      first_sent_q <= first_sent_next;
      emit_row_q <= state_next == STATE_EMIT && result_next != RESULT_EMPTY && !first_sent_next;
      emit_empty_q <= state_next == STATE_EMIT && result_next == RESULT_EMPTY;
      emit_cont_q <= state_next == STATE_EMIT && first_sent_next;
      request_bank_q <= request_bank_next;
    end
  end

  // PROBE REGISTERS
  mandola_clock_gate u_probe_clock_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    slot_q <= load_slot;
    key_q <= load_key;
    row_id_q <= load_row_id;
    null_q <= load_null;
  end

  // WALK REGISTERS
  mandola_clock_gate u_walk_clock_gate (
    .clk       (clk),
    .enable    (load | capture),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (load) begin
      entry_q <= load_head_index;
    end else if (capture) begin
      if (!(entry_match && held_valid_q)) begin
        entry_q <= entry_next;
      end
      // Taken on every capture while nothing is held, so that the compare
      // result does not drive forty enables. held_valid_q marks a real match.
      if (!held_valid_q) begin
        held_row_id_q <= entry_row_id;
      end
    end
  end

  // REQUEST
  assign request_bank = request_bank_q;
  assign request_address = entry_q[ENTRY_W-1:2];

  // RESULT ROW
  always_comb begin
    result_row = '0;
    result_row[PROBE_ID_LSB +: ROW_ID_W] = row_id_q;
    if (result_q == RESULT_SURVIVOR) begin
      result_row[KIND_LSB +: 4] = KIND_SURVIVOR;
      result_row[SURVIVOR_KEY_LSB +: KEY_W] = key_q;
      result_row[SURVIVOR_NULL_BIT] = null_q;
    end
    if (result_q == RESULT_MATCH) begin
      result_row[KIND_LSB +: 4] = KIND_MATCH;
      result_row[BUILD_ID_LSB +: ROW_ID_W] = held_row_id_q;
    end
    if (result_q == RESULT_NULL_PADDED) begin
      result_row[KIND_LSB +: 4] = KIND_NULL_PADDED;
    end
  end

  // OUTPUTS
  assign idle = state_q == STATE_FREE;
  assign idle_next = !rst_n || discard || state_next == STATE_FREE;
  assign emit_row = emit_row_q;
  assign emit_empty = emit_empty_q;
  assign emit_cont = emit_cont_q;
  assign result_last = last_q;
  assign slot = slot_q;
  assign first_sent = first_sent_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && !discard) begin
      assert (state_q != STATE_WAIT || bank_grant_hit[bank]);
      assert (!allocate || state_q == STATE_FREE);
      assert (!load || state_q == STATE_ALLOCATED);
      assert (!result_taken || state_q == STATE_EMIT);
      assert (!granted || state_q == STATE_REQUEST);
      assert (state_q != STATE_FREE || (!first_sent_q && !held_valid_q));
      assert (emit_row_q == (state_q == STATE_EMIT && result_q != RESULT_EMPTY && !first_sent_q));
      assert (emit_empty_q == (state_q == STATE_EMIT && result_q == RESULT_EMPTY));
      assert (emit_cont_q == (state_q == STATE_EMIT && first_sent_q));
      assert (state_q == STATE_REQUEST ? request_bank_q == NUM_BANKS'(1) << bank : request_bank_q == '0);
    end
  end

endmodule
