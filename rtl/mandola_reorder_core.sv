// Reorder buffer on clk_core: slot reservation, completion marks and the commit pointer.
module mandola_reorder_core
  import mandola_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // slot reservation
  output logic                  slot_available,
  output logic [SLOT_W-1:0]     slot_next,
  input  logic                  slot_reserve,

  // row port
  input  logic                  row_valid,
  output logic                  row_ready,
  input  logic [SLOT_W-1:0]     row_slot,
  input  logic                  row_more,

  // empty marks
  input  logic [1:0]            empty_valid,
  input  logic [2*SLOT_W-1:0]   empty_slot,

  // commit events
  output logic                  commit_step,
  output logic [SLOT_W-1:0]     commit_slot,
  output logic                  commit_more,
  output logic                  rob_unreleased,

  // NoC side
  output logic [SLOT_W:0]       commit_gray,
  output logic [NUM_SLOTS-1:0]  slot_empty,
  output logic [NUM_SLOTS-1:0]  slot_more,
  input  logic [SLOT_W:0]       release_gray
);

  logic [SLOT_W:0]      reserve_pointer;
  logic [SLOT_W:0]      commit_pointer;
  logic [SLOT_W:0]      commit_next;
  logic [SLOT_W:0]      release_sync;
  logic [SLOT_W:0]      release_pointer;
  logic [SLOT_W:0]      held_distance;
  logic [SLOT_W:0]      grown_distance;
  logic                 commit_go;
  logic [NUM_SLOTS-1:0] done;
  logic [NUM_SLOTS-1:0] row_hit;
  logic [NUM_SLOTS-1:0] empty_hit;
  logic [NUM_SLOTS-1:0] commit_hit;

  // The row store takes a row in every cycle, so the row port never waits.
  assign row_ready = 1'b1;

  // RESERVATION
  assign slot_next      = reserve_pointer[SLOT_W-1:0];
  assign held_distance  = reserve_pointer - release_pointer;
  assign grown_distance = reserve_pointer + 8'd1 - release_pointer;

  always_ff @(posedge clk) begin
    if (clear) begin
      reserve_pointer <= '0;
    end else begin
      reserve_pointer <= reserve_pointer + {7'd0, slot_reserve};
    end
  end

  // A distance of 128 is the only one with its top bit set, and it means that every slot is taken.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_available <= 1'b0;
    end else if (slot_reserve) begin
      slot_available <= ~grown_distance[SLOT_W];
    end else begin
      slot_available <= ~held_distance[SLOT_W];
    end
  end

  // COMPLETION MARKS
  assign row_hit    = {{(NUM_SLOTS-1){1'b0}}, row_valid} << row_slot;
  assign empty_hit  = ({{(NUM_SLOTS-1){1'b0}}, empty_valid[0]} << empty_slot[SLOT_W-1:0])
                    | ({{(NUM_SLOTS-1){1'b0}}, empty_valid[1]} << empty_slot[2*SLOT_W-1:SLOT_W]);
  assign commit_hit = {{(NUM_SLOTS-1){1'b0}}, commit_go} << commit_pointer[SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      done <= '0;
    end else begin
      done <= (done & ~commit_hit) | row_hit | empty_hit;
    end
  end

  // Written for a slot before the commit pointer covers it, and read only behind it, so they need no reset.
  always_ff @(posedge clk) begin
    slot_empty <= (slot_empty & ~row_hit) | empty_hit;
    slot_more  <= (slot_more & ~(row_hit | empty_hit)) | (row_hit & {NUM_SLOTS{row_more}});
  end

  // COMMIT
  assign commit_go   = done[commit_pointer[SLOT_W-1:0]] & rst_n;
  assign commit_next = commit_pointer + {7'd0, commit_go};

  always_ff @(posedge clk) begin
    if (clear) begin
      commit_pointer <= '0;
      commit_gray    <= '0;
    end else begin
      commit_pointer <= commit_next;
      commit_gray    <= binary_to_gray(commit_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      commit_step <= 1'b0;
    end else begin
      commit_step <= commit_go;
    end
    commit_slot <= commit_pointer[SLOT_W-1:0];
    commit_more <= slot_more[commit_pointer[SLOT_W-1:0]];
  end

  // RELEASE
  mandola_sync #(
    .WIDTH (SLOT_W + 1)
  ) u_release_gray_sync (
    .clk      (clk),
    .data_in  (release_gray),
    .data_out (release_sync)
  );

  // The NoC side zeroes its release pointer as soon as it clears, which can reach here a cycle before the clear
  // itself. The extra register stage keeps that early zero out of slot_available and rob_unreleased.
  always_ff @(posedge clk) begin
    if (clear) begin
      release_pointer <= '0;
    end else begin
      release_pointer <= gray_to_binary(release_sync);
    end
  end

  // Held through the clear, so that the value from before the clear is seen whenever it is sampled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_unreleased <= 1'b0;
    end else if (!clear) begin
      rob_unreleased <= reserve_pointer != release_pointer;
    end
  end

  // ASSERTIONS
  logic [SLOT_W:0] commit_pointer_last;
  logic [SLOT_W:0] commit_gray_last;
  logic [SLOT_W:0] commit_gray_change;
  logic [SLOT_W:0] commit_distance;
  logic            clear_last;

  assign commit_gray_change = commit_gray ^ commit_gray_last;
  assign commit_distance    = commit_pointer - commit_pointer_last;

  always_ff @(posedge clk) begin
    commit_pointer_last <= commit_pointer;
    commit_gray_last    <= commit_gray;
    clear_last          <= clear;
    if (rst_n && !clear && !clear_last) begin
      assert ((commit_gray_change & (commit_gray_change - 8'd1)) == '0);
      assert (commit_distance <= 8'd1);
    end
  end

endmodule
