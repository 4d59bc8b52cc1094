// Mandola-HJP null-aware hash-join probe engine.
module mandola
  import mandola_pkg::*;
#(
  parameter int NUM_CONTEXTS = 24
) (
  input  logic         clk_core,
  input  logic         clk_noc,
  input  logic         rst_core_n,
  input  logic         rst_noc_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  // resets and clears
  logic                  core_rst_n;
  logic                  noc_rst_n;
  logic                  core_run_noc;
  logic                  core_clear_noc;
  logic                  noc_side_clear_q;
  logic                  noc_clear;
  logic                  noc_clear_core;

  // engine to reorder buffer
  logic                  ingress_ready;
  logic                  slot_available;
  logic [SLOT_W-1:0]     slot_next;
  logic                  slot_reserve;
  logic                  row_valid;
  logic                  row_ready;
  logic [SLOT_W-1:0]     row_slot;
  logic [ROW_W-1:0]      row_data;
  logic                  row_more;
  logic [1:0]            empty_valid;
  logic [2*SLOT_W-1:0]   empty_slot;
  logic                  commit_step;
  logic [SLOT_W-1:0]     commit_slot;
  logic                  commit_more;
  logic                  cont_valid;
  logic                  cont_ready;
  logic [ROW_W-1:0]      cont_data;
  logic                  cont_last;
  logic                  rob_unreleased;

  // across the clock domains
  logic [SLOT_W:0]       commit_gray;
  logic [SLOT_W:0]       release_gray;
  logic [NUM_SLOTS-1:0]  slot_empty;
  logic [NUM_SLOTS-1:0]  slot_more;

  // NoC side
  logic                  store_read;
  logic [SLOT_W-1:0]     store_read_slot;
  logic [ROW_W-1:0]      store_read_data;
  logic                  cont_head_valid;
  logic [ROW_W-1:0]      cont_head_data;
  logic                  cont_head_last;
  logic                  cont_pop;
  logic                  egress_valid;
  logic [ROW_W-1:0]      egress_data;
  logic [SLOT_W:0]       egress_slot;
  logic                  egress_empty_mark;
  logic                  egress_ready;
  logic                  egress_hold;
  logic                  egress_pending;
  logic [SLOT_W:0]       egress_pending_slot;

  // RESETS
  mandola_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  mandola_reset_sync u_noc_reset_sync (
    .clk       (clk_noc),
    .rst_n_in  (rst_noc_n),
    .test_mode (test_mode),
    .rst_n_out (noc_rst_n)
  );

  mandola_sync u_core_reset_to_noc_sync (
    .clk      (clk_noc),
    .data_in  (core_rst_n),
    .data_out (core_run_noc)
  );

  assign core_clear_noc = ~core_run_noc;

  always_ff @(posedge clk_noc) begin
    noc_side_clear_q <= ~noc_rst_n | core_clear_noc;
  end

  assign noc_clear = noc_side_clear_q | ~noc_rst_n;

  mandola_sync u_noc_clear_to_core_sync (
    .clk      (clk_core),
    .data_in  (noc_side_clear_q),
    .data_out (noc_clear_core)
  );

  // PROBE ENGINE
  mandola_probe_engine #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_probe_engine (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .discard        (noc_clear_core),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .ingress_ready  (ingress_ready),
    .slot_available (slot_available),
    .slot_next      (slot_next),
    .slot_reserve   (slot_reserve),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_slot       (row_slot),
    .row_data       (row_data),
    .row_more       (row_more),
    .empty_valid    (empty_valid),
    .empty_slot     (empty_slot),
    .commit_step    (commit_step),
    .commit_slot    (commit_slot),
    .commit_more    (commit_more),
    .cont_valid     (cont_valid),
    .cont_ready     (cont_ready),
    .cont_data      (cont_data),
    .cont_last      (cont_last),
    .rob_unreleased (rob_unreleased)
  );

  // The synchronized reset is asserted asynchronously, so ready falls at once in a core reset.
  assign s_axis_tready = ingress_ready & core_rst_n;

  // REORDER BUFFER
  mandola_reorder_core u_reorder_core (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .clear          (noc_clear_core),
    .slot_available (slot_available),
    .slot_next      (slot_next),
    .slot_reserve   (slot_reserve),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_slot       (row_slot),
    .row_more       (row_more),
    .empty_valid    (empty_valid),
    .empty_slot     (empty_slot),
    .commit_step    (commit_step),
    .commit_slot    (commit_slot),
    .commit_more    (commit_more),
    .rob_unreleased (rob_unreleased),
    .commit_gray    (commit_gray),
    .slot_empty     (slot_empty),
    .slot_more      (slot_more),
    .release_gray   (release_gray)
  );

  mandola_row_store u_row_store (
    .clk_core     (clk_core),
    .write_enable (row_valid),
    .write_slot   (row_slot),
    .write_data   (row_data),
    .clk_noc      (clk_noc),
    .read_enable  (store_read),
    .read_slot    (store_read_slot),
    .read_data    (store_read_data)
  );

  mandola_continuation_fifo u_continuation_fifo (
    .scan_en    (scan_en),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .core_clear (noc_clear_core),
    .push_valid (cont_valid),
    .push_ready (cont_ready),
    .push_data  (cont_data),
    .push_last  (cont_last),
    .clk_noc    (clk_noc),
    .noc_clear  (noc_clear),
    .pop        (cont_pop),
    .head_valid (cont_head_valid),
    .head_data  (cont_head_data),
    .head_last  (cont_head_last)
  );

  mandola_reorder_noc u_reorder_noc (
    .clk                 (clk_noc),
    .clear               (noc_clear),
    .commit_gray         (commit_gray),
    .slot_empty          (slot_empty),
    .slot_more           (slot_more),
    .release_gray        (release_gray),
    .store_read          (store_read),
    .store_read_slot     (store_read_slot),
    .store_read_data     (store_read_data),
    .cont_valid          (cont_head_valid),
    .cont_data           (cont_head_data),
    .cont_last           (cont_head_last),
    .cont_pop            (cont_pop),
    .egress_valid        (egress_valid),
    .egress_data         (egress_data),
    .egress_slot         (egress_slot),
    .egress_empty_mark   (egress_empty_mark),
    .egress_ready        (egress_ready),
    .egress_hold         (egress_hold),
    .egress_pending      (egress_pending),
    .egress_pending_slot (egress_pending_slot)
  );

  // EGRESS
  mandola_egress u_egress (
    .clk           (clk_noc),
    .rst_n         (noc_rst_n),
    .clear         (noc_clear),
    .scan_en       (scan_en),
    .in_valid      (egress_valid),
    .in_ready      (egress_ready),
    .in_data       (egress_data),
    .in_slot       (egress_slot),
    .in_empty_mark (egress_empty_mark),
    .hold          (egress_hold),
    .pending       (egress_pending),
    .pending_slot  (egress_pending_slot),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // SCAN
  // The chains are stitched after placement, so the ports are tied off here.
  assign scan_out = '0;

endmodule
