// Reorder buffer on clk_noc: reads committed slots in order and feeds their rows to the egress.
module mandola_reorder_noc
  import mandola_pkg::*;
(
  input  logic                 clk,
  input  logic                 clear,

  // core side
  input  logic [SLOT_W:0]      commit_gray,
  input  logic [NUM_SLOTS-1:0] slot_empty,
  input  logic [NUM_SLOTS-1:0] slot_more,
  output logic [SLOT_W:0]      release_gray,

  // row store read port
  output logic                 store_read,
  output logic [SLOT_W-1:0]    store_read_slot,
  input  logic [ROW_W-1:0]     store_read_data,

  // continuation queue head
  input  logic                 cont_valid,
  input  logic [ROW_W-1:0]     cont_data,
  input  logic                 cont_last,
  output logic                 cont_pop,

  // egress
  output logic                 egress_valid,
  output logic [ROW_W-1:0]     egress_data,
  output logic [SLOT_W:0]      egress_slot,
  output logic                 egress_empty_mark,
  input  logic                 egress_ready,
  input  logic                 egress_hold,
  input  logic                 egress_pending,
  input  logic [SLOT_W:0]      egress_pending_slot
);

  logic [SLOT_W:0] commit_sync;
  logic [SLOT_W:0] commit_pointer;
  logic [SLOT_W:0] read_pointer;
  logic [SLOT_W:0] read_slot;
  logic            read_valid;
  logic            cont_mode;
  logic [SLOT_W:0] release_pointer;
  logic [SLOT_W:0] release_next;
  logic [SLOT_W:0] release_limit;
  logic            slot_pending;
  logic            reader_go;
  logic            stage_free;
  logic            current_empty;
  logic            current_more;
  logic            skip;
  logic            issue;
  logic            cont_beat;
  logic            cont_done;
  logic            advance;

  // COMMIT POINTER
  mandola_sync #(
    .WIDTH (SLOT_W + 1)
  ) u_commit_gray_sync (
    .clk      (clk),
    .data_in  (commit_gray),
    .data_out (commit_sync)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      commit_pointer <= '0;
    end else begin
      commit_pointer <= gray_to_binary(commit_sync);
    end
  end

  // SLOT READER
  assign slot_pending  = read_pointer != commit_pointer;
  assign reader_go     = slot_pending & ~cont_mode & ~egress_hold & ~clear;
  assign stage_free    = ~read_valid | egress_ready;
  assign current_empty = slot_empty[read_pointer[SLOT_W-1:0]];
  assign current_more  = slot_more[read_pointer[SLOT_W-1:0]];

  // An empty slot is passed only with the stage free, so that the egress sees its mark after the older row.
  assign skip  = reader_go & stage_free & current_empty;
  assign issue = reader_go & stage_free & ~current_empty;

  assign store_read      = issue;
  assign store_read_slot = read_pointer[SLOT_W-1:0];

  // CONTINUATION ROWS
  assign cont_beat = cont_mode & ~read_valid & cont_valid & ~clear;
  assign cont_pop  = cont_beat & egress_ready;
  assign cont_done = cont_pop & cont_last;

  // The pointer stays on a slot with more rows until its last continuation row has gone.
  assign advance = skip | (issue & ~current_more) | cont_done;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_pointer <= '0;
      cont_mode    <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {7'd0, advance};
      cont_mode    <= (cont_mode & ~cont_done) | (issue & current_more);
      read_valid   <= issue | (read_valid & ~egress_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_slot <= read_pointer;
    end
  end

  // EGRESS FEED
  assign egress_valid      = (read_valid & ~clear) | cont_beat;
  assign egress_data       = read_valid ? store_read_data : cont_data;
  assign egress_slot       = read_valid ? read_slot : read_pointer;
  assign egress_empty_mark = skip;

  // RELEASE
  // A slot is released once all of its rows have left on m_axis, so that a reset of the NoC side can tell
  // the core whether a trailer was lost. The pointer steps by one at most, as its Gray code requires.
  always_comb begin
    if (egress_pending) begin
      release_limit = egress_pending_slot;
    end else if (read_valid) begin
      release_limit = read_slot;
    end else begin
      release_limit = read_pointer;
    end
  end

  assign release_next = release_pointer + {7'd0, release_pointer != release_limit};

  always_ff @(posedge clk) begin
    if (clear) begin
      release_pointer <= '0;
      release_gray    <= '0;
    end else begin
      release_pointer <= release_next;
      release_gray    <= binary_to_gray(release_next);
    end
  end

  // ASSERTIONS
  logic [SLOT_W:0] release_pointer_last;
  logic [SLOT_W:0] release_gray_last;
  logic [SLOT_W:0] release_gray_change;
  logic [SLOT_W:0] release_distance;
  logic            clear_last;

  assign release_gray_change = release_gray ^ release_gray_last;
  assign release_distance    = release_pointer - release_pointer_last;

  always_ff @(posedge clk) begin
    release_pointer_last <= release_pointer;
    release_gray_last    <= release_gray;
    clear_last           <= clear;
    if (!clear && !clear_last) begin
      assert ((release_gray_change & (release_gray_change - 8'd1)) == '0);
      assert (release_distance <= 8'd1);
    end
  end

endmodule
