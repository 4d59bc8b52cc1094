// Arbitrates finished contexts onto the row, empty-mark and continuation ports.
module mandola_completion
  import mandola_pkg::*;
#(
  parameter  int NUM_CONTEXTS = 24,
  localparam int CTX_W        = $clog2(NUM_CONTEXTS)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               discard,
  input  logic                               scan_en,

  // CONTEXTS
  input  logic [NUM_CONTEXTS-1:0]             emit_row,
  input  logic [NUM_CONTEXTS-1:0]             emit_empty,
  input  logic [NUM_CONTEXTS-1:0]             emit_cont,
  input  logic [NUM_CONTEXTS-1:0][ROW_W-1:0]  result_row,
  input  logic [NUM_CONTEXTS-1:0]             result_last,
  input  logic [NUM_CONTEXTS-1:0][SLOT_W-1:0] context_slot,
  input  logic [NUM_CONTEXTS-1:0]             first_sent,
  output logic [NUM_CONTEXTS-1:0]             result_taken,

  // ROW PORT
  output logic                               row_valid,
  input  logic                               row_ready,
  output logic [SLOT_W-1:0]                  row_slot,
  output logic [ROW_W-1:0]                   row_data,
  output logic                               row_more,

  // EMPTY MARKS
  output logic [1:0]                         empty_valid,
  output logic [2*SLOT_W-1:0]                empty_slot,

  // COMMIT EVENTS
  input  logic                               commit_step,
  input  logic [SLOT_W-1:0]                  commit_slot,
  input  logic                               commit_more,

  // CONTINUATION PUSH
  output logic                               cont_valid,
  input  logic                               cont_ready,
  output logic [ROW_W-1:0]                   cont_data,
  output logic                               cont_last
);

  localparam int QUEUE_DEPTH = 1 << CTX_W;

  // ROW PORT ROUND ROBIN
  logic [NUM_CONTEXTS-1:0] row_mask_q;   // contexts above the last row taken
  logic [NUM_CONTEXTS-1:0] row_masked;
  logic [NUM_CONTEXTS-1:0] row_masked_seen;
  logic [NUM_CONTEXTS-1:0] row_seen;
  logic [NUM_CONTEXTS-1:0] row_grant_seen;
  logic [NUM_CONTEXTS-1:0] row_grant;
  logic                    row_taken;

  assign row_masked = emit_row & row_mask_q;

  always_comb begin
    row_masked_seen = row_masked;
    row_seen = emit_row;
    for (int shift = 1; shift < NUM_CONTEXTS; shift = shift * 2) begin
      row_masked_seen = row_masked_seen | (row_masked_seen << shift);
      row_seen = row_seen | (row_seen << shift);
    end
  end

  assign row_grant_seen = |row_masked ? row_masked_seen : row_seen;
  assign row_grant = row_grant_seen & ~(row_grant_seen << 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_mask_q <= '0;
    end else if (row_taken) begin
      row_mask_q <= row_grant_seen << 1;
    end
  end

  // OWNER QUEUE
  // A context whose first row left with more set joins the queue when the
  // commit pointer passes its slot. Commit order is slot order, so the head
  // is always the oldest probe that still has continuation rows to push.
  logic                              owner_clk;
  logic [QUEUE_DEPTH-1:0][CTX_W-1:0] owner_queue_q;
  logic [CTX_W:0]                    owner_write_q;
  logic [CTX_W:0]                    owner_read_q;
  logic                              owner_present_q;
  logic [NUM_CONTEXTS-1:0]           owner_head_q;     // one-hot
  logic [NUM_CONTEXTS-1:0]           owner_match;
  logic [CTX_W-1:0]                  owner_context;
  logic                              owner_append;
  logic                              owner_pop;
  logic [CTX_W:0]                    owner_write_next;
  logic [CTX_W:0]                    owner_read_next;
  logic [CTX_W-1:0]                  owner_head_next;

  always_comb begin
    owner_context = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      owner_match[i] = first_sent[i] && context_slot[i] == commit_slot;
      owner_context = owner_context | (CTX_W'(i) & {CTX_W{owner_match[i]}});
    end
  end

  assign owner_append = commit_step && commit_more && |owner_match;
  assign owner_write_next = owner_write_q + CTX_W'(owner_append);
  assign owner_read_next = owner_read_q + CTX_W'(owner_pop);

  // Forward a context that joins an empty queue straight into the head.
  always_comb begin
    owner_head_next = owner_queue_q[owner_read_next[CTX_W-1:0]];
    if (owner_append && owner_write_q[CTX_W-1:0] == owner_read_next[CTX_W-1:0]) begin
      owner_head_next = owner_context;
    end
  end

  mandola_clock_gate u_owner_clock_gate (
    .clk       (clk),
    .enable    (owner_append),
    .scan_en   (scan_en),
    .gated_clk (owner_clk)
  );

  always_ff @(posedge owner_clk) begin
    owner_queue_q[owner_write_q[CTX_W-1:0]] <= owner_context;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      owner_write_q <= '0;
      owner_read_q <= '0;
      owner_present_q <= 1'b0;
    end else begin
      owner_write_q <= owner_write_next;
      owner_read_q <= owner_read_next;
      owner_present_q <= owner_write_next != owner_read_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      owner_head_q[i] <= owner_head_next == CTX_W'(i);
    end
  end

  // RESULT SELECT
  // The row port and the continuation port share one result multiplexer.
  // The owner goes first while the continuation FIFO has room, since every
  // later multi-row probe waits for it.
  logic                    owner_has_row;
  logic                    owner_last;
  logic                    cont_push;
  logic [NUM_CONTEXTS-1:0] result_select;
  logic [ROW_W-1:0]        result_data;
  logic                    result_more;
  logic                    port_taken;

  assign owner_has_row = owner_present_q && |(owner_head_q & emit_cont);
  assign owner_last = |(owner_head_q & result_last);
  assign cont_push = owner_has_row && cont_ready;
  assign result_select = cont_push ? owner_head_q : row_grant;

  always_comb begin
    result_data = '0;
    row_slot = '0;
    result_more = 1'b0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      result_data = result_data | (result_row[i] & {ROW_W{result_select[i]}});
      row_slot = row_slot | (context_slot[i] & {SLOT_W{result_select[i]}});
      result_more = result_more | (result_select[i] && !result_last[i]);
    end
  end

  // ROW PORT
  assign row_valid = |emit_row && !cont_push;
  assign row_data = result_data;
  assign row_more = result_more;
  assign row_taken = row_valid && row_ready;

  // CONTINUATION PUSH
  // The push is offered only while cont_ready is high.
  assign cont_valid = cont_push;
  assign cont_data = result_data;
  assign cont_last = owner_last;
  assign owner_pop = cont_push && owner_last;
  assign port_taken = cont_push || row_ready;

  // EMPTY MARKS
  // Port 0 takes the lowest waiting context and port 1 the highest, so the
  // two picks need no chain between them.
  logic [NUM_CONTEXTS-1:0] empty_seen_up;
  logic [NUM_CONTEXTS-1:0] empty_seen_down;
  logic [NUM_CONTEXTS-1:0] empty_low;
  logic [NUM_CONTEXTS-1:0] empty_high;

  always_comb begin
    empty_seen_up = emit_empty;
    empty_seen_down = emit_empty;
    for (int shift = 1; shift < NUM_CONTEXTS; shift = shift * 2) begin
      empty_seen_up = empty_seen_up | (empty_seen_up << shift);
      empty_seen_down = empty_seen_down | (empty_seen_down >> shift);
    end
  end

  assign empty_low = empty_seen_up & ~(empty_seen_up << 1);
  assign empty_high = empty_seen_down & ~(empty_seen_down >> 1);
  assign empty_valid[0] = |emit_empty;
  assign empty_valid[1] = |(empty_high & ~empty_low);

  always_comb begin
    empty_slot = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      empty_slot[0 +: SLOT_W] = empty_slot[0 +: SLOT_W] | (context_slot[i] & {SLOT_W{empty_low[i]}});
      empty_slot[SLOT_W +: SLOT_W] = empty_slot[SLOT_W +: SLOT_W] | (context_slot[i] & {SLOT_W{empty_high[i]}});
    end
  end

  // RESULTS TAKEN
  assign result_taken = (result_select & {NUM_CONTEXTS{port_taken}}) | empty_low | empty_high;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && !discard) begin
      assert (!commit_step || (owner_match & (owner_match - 1'b1)) == '0);
      assert (!owner_append || owner_write_q != {~owner_read_q[CTX_W], owner_read_q[CTX_W-1:0]});
      assert (!owner_present_q || (owner_head_q & (owner_head_q - 1'b1)) == '0);
      assert ((emit_row & emit_empty) == '0);
      assert ((emit_cont & (emit_row | emit_empty)) == '0);
    end
  end

endmodule
