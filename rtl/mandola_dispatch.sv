// Beat dispatch, pipeline stages 2 and 3, and the phase trailer.
module mandola_dispatch
  import mandola_pkg::*;
#(
  parameter  int NUM_CONTEXTS = 24,
  localparam int CTX_W        = $clog2(NUM_CONTEXTS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                discard,
  input  logic                scan_en,

  // INGRESS HEAD
  input  logic                head_valid,
  input  logic [3:0]          head_opcode,
  input  logic                head_null,
  input  logic [ROW_ID_W-1:0] head_row_id,
  input  logic [KEY_W-1:0]    head_key,
  output logic                pop,

  // CONTEXTS AND SLOTS
  input  logic                free_available,
  input  logic [CTX_W-1:0]    free_context,
  input  logic                all_idle,
  output logic                alloc_take,
  input  logic                slot_available,
  input  logic [SLOT_W-1:0]   slot_next,
  output logic                slot_reserve,
  input  logic                rob_unreleased,

  // BUILD TABLE
  input  logic                sweeping,
  output logic                build_start,
  output logic                build_start_left_outer,
  output logic                build_start_not_exists,
  input  logic                build_empty,
  input  logic                build_null,
  input  logic                overflow,
  input  logic                left_outer,
  input  logic                not_exists,
  input  logic                insert,
  input  logic [ENTRY_W-1:0]  entry_index,

  // STAGE 2
  output logic                stage2_build,
  output logic                stage2_null,
  output logic                head_read,
  output logic [WORD_W-1:0]   head_read_address,

  // STAGE 3
  output logic                load_valid,
  output logic                stage3_insert,
  output logic [CTX_W-1:0]    stage3_context,
  output logic [SLOT_W-1:0]   stage3_slot,
  output logic [KEY_W-1:0]    stage3_key,
  output logic [ROW_ID_W-1:0] stage3_row_id,
  output logic                stage3_null,
  output logic [BUCKET_W-1:0] stage3_bucket,
  output logic [ENTRY_W-1:0]  stage3_entry_index,

  // TRAILER
  output logic                trailer_valid,
  input  logic                trailer_taken,
  output logic [SLOT_W-1:0]   trailer_slot,
  output logic [ROW_W-1:0]    trailer_row
);

  logic                is_probe;
  logic                is_build_row;
  logic                is_build_start;
  logic                is_probe_end;
  logic                stalled;
  logic                quiet;
  logic                probe_go;
  logic                build_row_go;
  logic                build_start_go;
  logic                probe_end_go;
  logic                ignored_go;
  logic                abort_go;
  logic                trailer_issue;

  logic                phase_open;
  logic [COUNT_W-1:0]  probe_count;
  logic                discard_q;
  logic                discard_rise;
  logic                abort_pending;        // the open phase lost rows in a reorder clear
  logic                abort_trailer_pending;

  logic                stage2_probe;
  logic                stage2_clk;
  logic [KEY_W-1:0]    stage2_key;
  logic [ROW_ID_W-1:0] stage2_row_id;
  logic [CTX_W-1:0]    stage2_context;
  logic [SLOT_W-1:0]   stage2_slot;
  logic [BUCKET_W-1:0] stage2_bucket;

  logic                stage3_probe;
  logic                stage3_clk;

  logic [COUNT_W-1:0]  trailer_count;
  logic                trailer_overflow;
  logic                trailer_build_null;
  logic                trailer_build_empty;
  logic                trailer_left_outer;
  logic                trailer_not_exists;
  logic                trailer_abort;

  // DECODE
  assign is_probe       = head_opcode == OP_PROBE_ROW;
  assign is_build_row   = head_opcode == OP_BUILD_ROW;
  assign is_build_start = head_opcode == OP_BUILD_START;
  assign is_probe_end   = head_opcode == OP_PROBE_END;

  // ISSUE
  // A context leaves all_idle in the cycle after alloc_take, so all_idle alone covers a probe in stages 2 and 3.
  assign stalled = discard | sweeping | abort_trailer_pending;
  assign quiet   = all_idle & ~stage2_build;

  assign probe_go       = head_valid & ~stalled & is_probe & ~stage2_build & free_available & slot_available;
  assign build_row_go   = head_valid & ~stalled & is_build_row & quiet;
  assign build_start_go = head_valid & ~stalled & is_build_start & quiet & ~stage3_insert;
  assign probe_end_go   = head_valid & ~stalled & is_probe_end & quiet & slot_available & ~trailer_valid;
  assign ignored_go     = head_valid & ~stalled & ~(is_probe | is_build_row | is_build_start | is_probe_end) & quiet;
  assign abort_go       = abort_trailer_pending & ~discard & quiet & slot_available & ~trailer_valid;
  assign trailer_issue  = probe_end_go | abort_go;

  assign pop          = probe_go | build_row_go | build_start_go | probe_end_go | ignored_go;
  assign alloc_take   = probe_go;
  assign slot_reserve = probe_go | trailer_issue;

  assign build_start            = build_start_go;
  // Bit 0 selects left outer join whatever bit 1 holds.
  assign build_start_left_outer = head_key[MODE_BIT];
  assign build_start_not_exists = head_key[NOT_EXISTS_MODE_BIT] & ~head_key[MODE_BIT];

  // PROBE PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_open <= 1'b0;
    end else if (probe_go) begin
      phase_open <= 1'b1;
    end else if (probe_end_go) begin
      phase_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || trailer_issue) begin
      probe_count <= '0;
    end else if (probe_go) begin
      probe_count <= probe_count + 1'b1;
    end
  end

  // ABORT AFTER REORDER CLEAR
  // The clear seen before a core reset ends is that reset's own, so discard_q leaves reset high.
  assign discard_rise = discard & ~discard_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_q             <= 1'b1;
      abort_pending         <= 1'b0;
      abort_trailer_pending <= 1'b0;
    end else begin
      discard_q <= discard;
      if (discard_rise && phase_open) begin
        abort_pending <= 1'b1;
      end else if (probe_end_go) begin
        abort_pending <= 1'b0;
      end
      if (discard_rise && !phase_open && rob_unreleased) begin
        abort_trailer_pending <= 1'b1;
      end else if (abort_go) begin
        abort_trailer_pending <= 1'b0;
      end
    end
  end

  // STAGE 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_probe <= 1'b0;
      stage2_build <= 1'b0;
    end else begin
      stage2_probe <= probe_go;
      stage2_build <= build_row_go;
    end
  end

  mandola_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (probe_go | build_row_go),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_key     <= head_key;
    stage2_row_id  <= head_row_id;
    stage2_null    <= head_null;
    stage2_context <= free_context;
    stage2_slot    <= slot_next;
  end

  mandola_hash u_hash (
    .clk    (stage2_clk),
    .key    (head_key),
    .bucket (stage2_bucket)
  );

  assign head_read         = (stage2_probe | stage2_build) & ~stage2_null;
  assign head_read_address = stage2_bucket[BUCKET_W-1:2];

  // STAGE 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_probe  <= 1'b0;
      stage3_insert <= 1'b0;
    end else begin
      stage3_probe  <= stage2_probe & ~discard;
      stage3_insert <= insert;
    end
  end

  mandola_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_probe | insert),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_key         <= stage2_key;
    stage3_row_id      <= stage2_row_id;
    stage3_null        <= stage2_null;
    stage3_context     <= stage2_context;
    stage3_slot        <= stage2_slot;
    stage3_bucket      <= stage2_bucket;
    stage3_entry_index <= entry_index;
  end

  assign load_valid = stage3_probe & ~discard;

  // TRAILER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailer_valid <= 1'b0;
    end else if (trailer_issue) begin
      trailer_valid <= 1'b1;
    end else if (discard || trailer_taken) begin
      trailer_valid <= 1'b0;
    end
  end

  // An abort trailer is issued only with no phase open, so its probe count is zero.
  always_ff @(posedge clk) begin
    if (trailer_issue) begin
      trailer_slot        <= slot_next;
      trailer_count       <= probe_count;
      trailer_overflow    <= overflow;
      trailer_build_null  <= build_null;
      trailer_build_empty <= build_empty;
      trailer_left_outer  <= left_outer;
      trailer_not_exists  <= not_exists;
      trailer_abort       <= abort_pending | abort_go;
    end
  end

  always_comb begin
    trailer_row                                 = '0;
    trailer_row[KIND_LSB +: 4]                  = KIND_TRAILER;
    trailer_row[PROBE_COUNT_LSB +: COUNT_W]     = trailer_count;
    trailer_row[OVERFLOW_BIT]                   = trailer_overflow;
    trailer_row[HELD_NULL_BIT]                  = trailer_build_null;
    trailer_row[BUILD_EMPTY_BIT]                = trailer_build_empty;
    trailer_row[JOIN_MODE_BIT]                  = trailer_left_outer;
    trailer_row[ABORT_BIT]                      = trailer_abort;
    trailer_row[NOT_EXISTS_BIT]                 = trailer_not_exists;
  end

endmodule
