// Probe engine: ingress, build path, head table, entry banks and the chain-walk contexts.
module mandola_probe_engine
  import mandola_pkg::*;
#(
  parameter int NUM_CONTEXTS = 24
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                discard,
  input  logic                scan_en,

  // INGRESS STREAM
  input  logic [ROW_W-1:0]    s_axis_tdata,
  input  logic                s_axis_tvalid,
  output logic                ingress_ready,

  // SLOT RESERVATION
  input  logic                slot_available,
  input  logic [SLOT_W-1:0]   slot_next,
  output logic                slot_reserve,

  // ROW PORT
  output logic                row_valid,
  input  logic                row_ready,
  output logic [SLOT_W-1:0]   row_slot,
  output logic [ROW_W-1:0]    row_data,
  output logic                row_more,

  // EMPTY MARKS
  output logic [1:0]          empty_valid,
  output logic [2*SLOT_W-1:0] empty_slot,

  // COMMIT EVENTS
  input  logic                commit_step,
  input  logic [SLOT_W-1:0]   commit_slot,
  input  logic                commit_more,

  // CONTINUATION PUSH
  output logic                cont_valid,
  input  logic                cont_ready,
  output logic [ROW_W-1:0]    cont_data,
  output logic                cont_last,

  input  logic                rob_unreleased
);

  localparam int CTX_W      = $clog2(NUM_CONTEXTS);
  localparam int NUM_GROUPS = NUM_CONTEXTS / 4;

  // ingress head
  logic                           head_valid;
  logic [3:0]                     head_opcode;
  logic                           head_null;
  logic [ROW_ID_W-1:0]            head_row_id;
  logic [KEY_W-1:0]               head_key;
  logic                           pop;

  // contexts
  logic                           free_available;
  logic [CTX_W-1:0]               free_context;
  logic                           all_idle;
  logic                           alloc_take;

  // build table state
  logic                           sweeping;
  logic                           sweep_hold;
  logic                           build_start;
  logic                           build_start_left_outer;
  logic                           build_start_not_exists;
  logic                           build_empty;
  logic                           build_null;
  logic                           overflow;
  logic                           left_outer;
  logic                           not_exists;
  logic [NUM_GROUPS-1:0]          group_build_empty;
  logic [NUM_GROUPS-1:0]          group_build_null;
  logic [NUM_GROUPS-1:0]          group_left_outer;
  logic [NUM_GROUPS-1:0]          group_not_exists;
  logic                           insert;
  logic [ENTRY_W-1:0]             entry_index;

  // pipeline
  logic                           stage2_build;
  logic                           stage2_null;
  logic                           load_valid;
  logic                           stage3_insert;
  logic [CTX_W-1:0]               stage3_context;
  logic [SLOT_W-1:0]              stage3_slot;
  logic [KEY_W-1:0]               stage3_key;
  logic [ROW_ID_W-1:0]            stage3_row_id;
  logic                           stage3_null;
  logic [BUCKET_W-1:0]            stage3_bucket;
  logic [ENTRY_W-1:0]             stage3_entry_index;

  // head table
  logic                           head_read;
  logic [WORD_W-1:0]              head_read_address;
  logic                           head_write;
  logic [WORD_W-1:0]              head_write_address;
  logic [63:0]                    head_write_data;
  logic [63:0]                    head_word;
  logic [HEAD_W-1:0]              bucket_head;

  // entry banks
  logic [NUM_BANKS-1:0]           bank_write;
  logic [WORD_W-1:0]              bank_write_address;
  logic [ROW_W-1:0]               bank_write_data;
  logic [NUM_BANKS-1:0]           bank_read;
  logic [NUM_BANKS-1:0][WORD_W-1:0] bank_read_address;
  logic [NUM_BANKS-1:0][ROW_W-1:0]  bank_read_data;

  // rows
  logic                           trailer_valid;
  logic [SLOT_W-1:0]              trailer_slot;
  logic [ROW_W-1:0]               trailer_row;
  logic                           array_row_valid;
  logic                           array_row_ready;
  logic [SLOT_W-1:0]              array_row_slot;
  logic [ROW_W-1:0]               array_row_data;
  logic                           array_row_more;

  // FRONT END
  mandola_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hold          (discard | sweep_hold),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .ready         (ingress_ready),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_opcode   (head_opcode),
    .head_null     (head_null),
    .head_row_id   (head_row_id),
    .head_key      (head_key)
  );

  mandola_dispatch #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_dispatch (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .discard                (discard),
    .scan_en                (scan_en),
    .head_valid             (head_valid),
    .head_opcode            (head_opcode),
    .head_null              (head_null),
    .head_row_id            (head_row_id),
    .head_key               (head_key),
    .pop                    (pop),
    .free_available         (free_available),
    .free_context           (free_context),
    .all_idle               (all_idle),
    .alloc_take             (alloc_take),
    .slot_available         (slot_available),
    .slot_next              (slot_next),
    .slot_reserve           (slot_reserve),
    .rob_unreleased         (rob_unreleased),
    .sweeping               (sweeping),
    .build_start            (build_start),
    .build_start_left_outer (build_start_left_outer),
    .build_start_not_exists (build_start_not_exists),
    .build_empty            (build_empty),
    .build_null             (build_null),
    .overflow               (overflow),
    .left_outer             (left_outer),
    .not_exists             (not_exists),
    .insert                 (insert),
    .entry_index            (entry_index),
    .stage2_build           (stage2_build),
    .stage2_null            (stage2_null),
    .head_read              (head_read),
    .head_read_address      (head_read_address),
    .load_valid             (load_valid),
    .stage3_insert          (stage3_insert),
    .stage3_context         (stage3_context),
    .stage3_slot            (stage3_slot),
    .stage3_key             (stage3_key),
    .stage3_row_id          (stage3_row_id),
    .stage3_null            (stage3_null),
    .stage3_bucket          (stage3_bucket),
    .stage3_entry_index     (stage3_entry_index),
    .trailer_valid          (trailer_valid),
    .trailer_taken          (row_ready),
    .trailer_slot           (trailer_slot),
    .trailer_row            (trailer_row)
  );

  // BUILD PATH
  mandola_flags #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_flags (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (build_start),
    .start_left_outer  (build_start_left_outer),
    .start_not_exists  (build_start_not_exists),
    .row               (stage2_build),
    .row_null          (stage2_null),
    .insert            (insert),
    .entry_index       (entry_index),
    .build_empty       (build_empty),
    .build_null        (build_null),
    .overflow          (overflow),
    .left_outer        (left_outer),
    .not_exists        (not_exists),
    .group_build_empty (group_build_empty),
    .group_build_null  (group_build_null),
    .group_left_outer  (group_left_outer),
    .group_not_exists  (group_not_exists)
  );

  mandola_loader u_loader (
    .clk                (clk),
    .rst_n              (rst_n),
    .sweep_start        (build_start),
    .sweeping           (sweeping),
    .sweep_hold         (sweep_hold),
    .insert             (stage3_insert),
    .bucket             (stage3_bucket),
    .entry_index        (stage3_entry_index),
    .key                (stage3_key),
    .row_id             (stage3_row_id),
    .head_word          (head_word),
    .bucket_head        (bucket_head),
    .head_write         (head_write),
    .head_write_address (head_write_address),
    .head_write_data    (head_write_data),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // MEMORIES
  mandola_head_table u_head_table (
    .clk           (clk),
    .read          (head_read),
    .read_address  (head_read_address),
    .write         (head_write),
    .write_address (head_write_address),
    .write_data    (head_write_data),
    .read_data     (head_word)
  );

  mandola_entry_bank u_bank_0 (
    .clk           (clk),
    .read          (bank_read[0]),
    .read_address  (bank_read_address[0]),
    .write         (bank_write[0]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_data     (bank_read_data[0])
  );

  mandola_entry_bank u_bank_1 (
    .clk           (clk),
    .read          (bank_read[1]),
    .read_address  (bank_read_address[1]),
    .write         (bank_write[1]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_data     (bank_read_data[1])
  );

  mandola_entry_bank u_bank_2 (
    .clk           (clk),
    .read          (bank_read[2]),
    .read_address  (bank_read_address[2]),
    .write         (bank_write[2]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_data     (bank_read_data[2])
  );

  mandola_entry_bank u_bank_3 (
    .clk           (clk),
    .read          (bank_read[3]),
    .read_address  (bank_read_address[3]),
    .write         (bank_write[3]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_data     (bank_read_data[3])
  );

  // CONTEXTS
  // A null probe reads no head word, so its head is presented as empty.
  mandola_context_array #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_context_array (
    .clk               (clk),
    .rst_n             (rst_n),
    .discard           (discard),
    .scan_en           (scan_en),
    .free_available    (free_available),
    .free_context      (free_context),
    .all_idle          (all_idle),
    .alloc_take        (alloc_take),
    .load_valid        (load_valid),
    .load_context      (stage3_context),
    .load_slot         (stage3_slot),
    .load_key          (stage3_key),
    .load_row_id       (stage3_row_id),
    .load_null         (stage3_null),
    .load_head_valid   (bucket_head[HEAD_VALID_BIT] & ~stage3_null),
    .load_head_index   (bucket_head[ENTRY_W-1:0]),
    .group_build_empty (group_build_empty),
    .group_build_null  (group_build_null),
    .group_left_outer  (group_left_outer),
    .group_not_exists  (group_not_exists),
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .row_valid         (array_row_valid),
    .row_ready         (array_row_ready),
    .row_slot          (array_row_slot),
    .row_data          (array_row_data),
    .row_more          (array_row_more),
    .empty_valid       (empty_valid),
    .empty_slot        (empty_slot),
    .commit_step       (commit_step),
    .commit_slot       (commit_slot),
    .commit_more       (commit_more),
    .cont_valid        (cont_valid),
    .cont_ready        (cont_ready),
    .cont_data         (cont_data),
    .cont_last         (cont_last)
  );

  // ROW PORT
  // A pending trailer takes the row port first, and the contexts wait behind it.
  assign row_valid       = trailer_valid | array_row_valid;
  assign array_row_ready = row_ready & ~trailer_valid;
  assign row_slot        = trailer_valid ? trailer_slot : array_row_slot;
  assign row_data        = trailer_valid ? trailer_row : array_row_data;
  assign row_more        = ~trailer_valid & array_row_more;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(head_read && head_write));
      assert ((bank_read & bank_write) == '0);
    end
  end

endmodule
