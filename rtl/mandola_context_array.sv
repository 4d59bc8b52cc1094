// Chain-walk contexts with their bank arbiters and completion unit.
module mandola_context_array
  import mandola_pkg::*;
#(
  parameter  int NUM_CONTEXTS = 24,
  localparam int CTX_W        = $clog2(NUM_CONTEXTS)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 discard,
  input  logic                                 scan_en,

  // ALLOCATION
  output logic                                 free_available,
  output logic [CTX_W-1:0]                     free_context,
  output logic                                 all_idle,
  input  logic                                 alloc_take,

  // LOAD
  input  logic                                 load_valid,
  input  logic [CTX_W-1:0]                     load_context,
  input  logic [SLOT_W-1:0]                    load_slot,
  input  logic [KEY_W-1:0]                     load_key,
  input  logic [ROW_ID_W-1:0]                  load_row_id,
  input  logic                                 load_null,
  input  logic                                 load_head_valid,
  input  logic [ENTRY_W-1:0]                   load_head_index,

  // GROUP STATE
  input  logic [NUM_CONTEXTS/4-1:0]            group_build_empty,
  input  logic [NUM_CONTEXTS/4-1:0]            group_build_null,
  input  logic [NUM_CONTEXTS/4-1:0]            group_left_outer,
  input  logic [NUM_CONTEXTS/4-1:0]            group_not_exists,

  // ENTRY BANKS
  output logic [NUM_BANKS-1:0]                 bank_read,
  output logic [NUM_BANKS-1:0][WORD_W-1:0]     bank_read_address,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0]      bank_read_data,

  // ROW PORT
  output logic                                 row_valid,
  input  logic                                 row_ready,
  output logic [SLOT_W-1:0]                    row_slot,
  output logic [ROW_W-1:0]                     row_data,
  output logic                                 row_more,

  // EMPTY MARKS
  output logic [1:0]                           empty_valid,
  output logic [2*SLOT_W-1:0]                  empty_slot,

  // COMMIT EVENTS
  input  logic                                 commit_step,
  input  logic [SLOT_W-1:0]                    commit_slot,
  input  logic                                 commit_more,

  // CONTINUATION PUSH
  output logic                                 cont_valid,
  input  logic                                 cont_ready,
  output logic [ROW_W-1:0]                     cont_data,
  output logic                                 cont_last
);

  logic [NUM_CONTEXTS-1:0]                 context_idle;
  logic [NUM_CONTEXTS-1:0]                 context_idle_next;
  logic [NUM_CONTEXTS-1:0]                 allocate;
  logic [NUM_CONTEXTS-1:0]                 load;
  logic [NUM_CONTEXTS-1:0][NUM_BANKS-1:0]  request_bank;
  logic [NUM_CONTEXTS-1:0][WORD_W-1:0]     request_address;
  logic [NUM_CONTEXTS-1:0]                 granted;
  logic [NUM_CONTEXTS-1:0][NUM_BANKS-1:0]  bank_grant_hit;
  logic [NUM_BANKS-1:0][NUM_CONTEXTS-1:0]  bank_request;
  logic [NUM_BANKS-1:0][NUM_CONTEXTS-1:0]  bank_grant;
  logic [NUM_BANKS-1:0]                    grant_valid_q;
  logic [NUM_BANKS-1:0][CTX_W-1:0]         grant_index_q;
  logic [NUM_CONTEXTS-1:0]                 emit_row;
  logic [NUM_CONTEXTS-1:0]                 emit_empty;
  logic [NUM_CONTEXTS-1:0]                 emit_cont;
  logic [NUM_CONTEXTS-1:0][ROW_W-1:0]      result_row;
  logic [NUM_CONTEXTS-1:0]                 result_last;
  logic [NUM_CONTEXTS-1:0][SLOT_W-1:0]     context_slot;
  logic [NUM_CONTEXTS-1:0]                 first_sent;
  logic [NUM_CONTEXTS-1:0]                 result_taken;

  // ALLOCATION
  logic [NUM_CONTEXTS-1:0] idle_seen;
  logic [NUM_CONTEXTS-1:0] free_first;
  logic                    all_idle_q;

  always_comb begin
    idle_seen = context_idle;
    for (int shift = 1; shift < NUM_CONTEXTS; shift = shift * 2) begin
      idle_seen = idle_seen | (idle_seen << shift);
    end
  end

  assign free_first = idle_seen & ~(idle_seen << 1);
  assign free_available = |context_idle;
  assign allocate = free_first & {NUM_CONTEXTS{alloc_take}};

  always_comb begin
    free_context = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      free_context = free_context | (CTX_W'(i) & {CTX_W{free_first[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_idle_q <= 1'b1;
    end else begin
      all_idle_q <= &context_idle_next;
    end
  end

  assign all_idle = all_idle_q;

  // LOAD
  always_comb begin
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      load[i] = load_valid && load_context == CTX_W'(i);
    end
  end

  // CONTEXTS
  for (genvar i = 0; i < NUM_CONTEXTS; i++) begin : g_context
    mandola_context u_context (
      .clk             (clk),
      .rst_n           (rst_n),
      .discard         (discard),
      .scan_en         (scan_en),
      .allocate        (allocate[i]),
      .load            (load[i]),
      .load_slot       (load_slot),
      .load_key        (load_key),
      .load_row_id     (load_row_id),
      .load_null       (load_null),
      .load_head_valid (load_head_valid),
      .load_head_index (load_head_index),
      .idle            (context_idle[i]),
      .idle_next       (context_idle_next[i]),
      .build_empty     (group_build_empty[i/4]),
      .build_null      (group_build_null[i/4]),
      .left_outer      (group_left_outer[i/4]),
      .not_exists      (group_not_exists[i/4]),
      .request_bank    (request_bank[i]),
      .request_address (request_address[i]),
      .granted         (granted[i]),
      .bank_grant_hit  (bank_grant_hit[i]),
      .bank_read_data  (bank_read_data),
      .emit_row        (emit_row[i]),
      .emit_empty      (emit_empty[i]),
      .emit_cont       (emit_cont[i]),
      .result_row      (result_row[i]),
      .result_last     (result_last[i]),
      .slot            (context_slot[i]),
      .first_sent      (first_sent[i]),
      .result_taken    (result_taken[i])
    );
  end

  // CROSSBAR
  for (genvar i = 0; i < NUM_CONTEXTS; i++) begin : g_crossbar
    logic [NUM_BANKS-1:0] grant_seen;
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign bank_request[b][i] = request_bank[i][b];
      assign grant_seen[b] = bank_grant[b][i];
      assign bank_grant_hit[i][b] = grant_valid_q[b] && grant_index_q[b] == CTX_W'(i);
    end
    assign granted[i] = |grant_seen;
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_arbiter
    mandola_bank_arbiter #(
      .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_bank_arbiter (
      .clk             (clk),
      .rst_n           (rst_n),
      .request         (bank_request[b]),
      .request_address (request_address),
      .grant           (bank_grant[b]),
      .read            (bank_read[b]),
      .read_address    (bank_read_address[b]),
      .grant_valid_q   (grant_valid_q[b]),
      .grant_index_q   (grant_index_q[b])
    );
  end

  // COMPLETION
  mandola_completion #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_completion (
    .clk          (clk),
    .rst_n        (rst_n),
    .discard      (discard),
    .scan_en      (scan_en),
    .emit_row     (emit_row),
    .emit_empty   (emit_empty),
    .emit_cont    (emit_cont),
    .result_row   (result_row),
    .result_last  (result_last),
    .context_slot (context_slot),
    .first_sent   (first_sent),
    .result_taken (result_taken),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .row_slot     (row_slot),
    .row_data     (row_data),
    .row_more     (row_more),
    .empty_valid  (empty_valid),
    .empty_slot   (empty_slot),
    .commit_step  (commit_step),
    .commit_slot  (commit_slot),
    .commit_more  (commit_more),
    .cont_valid   (cont_valid),
    .cont_ready   (cont_ready),
    .cont_data    (cont_data),
    .cont_last    (cont_last)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && !discard) begin
      assert (!alloc_take || free_available);
      assert (!load_valid || 32'(load_context) < NUM_CONTEXTS);
    end
  end

endmodule
