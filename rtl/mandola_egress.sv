// Egress skid buffer on clk_noc: drives m_axis from registers, counts result rows and adds abort trailers.
module mandola_egress
  import mandola_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             scan_en,

  // rows in slot order
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [ROW_W-1:0] in_data,
  input  logic [SLOT_W:0]  in_slot,
  input  logic             in_empty_mark,
  output logic             hold,
  output logic             pending,
  output logic [SLOT_W:0]  pending_slot,

  // egress stream
  output logic [ROW_W-1:0] m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready
);

  logic               out_valid;
  logic               out_last;
  logic               out_tagged;
  logic [SLOT_W:0]    out_slot;
  logic [ROW_W-1:0]   out_data;
  logic               out_clk;

  logic               skid_valid;
  logic               skid_last;
  logic               skid_tagged;
  logic [SLOT_W:0]    skid_slot;
  logic [ROW_W-1:0]   skid_data;
  logic               skid_clk;

  logic               phase_open;
  logic               abort_pending;
  logic [COUNT_W-1:0] result_count;
  logic [COUNT_W-1:0] result_count_plus_one;
  logic [COUNT_W-1:0] count_next;

  logic               take;
  logic               out_free;
  logic               in_accept;
  logic               in_trailer;
  logic               incoming_valid;
  logic               incoming_last;
  logic [ROW_W-1:0]   incoming_data;
  logic               source_valid;
  logic               source_last;
  logic               source_tagged;
  logic [SLOT_W:0]    source_slot;
  logic [ROW_W-1:0]   source_data;
  logic [ROW_W-1:0]   out_data_next;

  // HANDSHAKES
  assign take      = out_valid & m_axis_tready;
  assign out_free  = ~out_valid | m_axis_tready;
  assign in_ready  = ~skid_valid;
  assign in_accept = in_valid & ~skid_valid;

  // INCOMING BEAT
  // An abort trailer takes the place of a beat from the reader, which holds back while hold is high.
  assign in_trailer     = in_data[KIND_LSB +: 4] == KIND_TRAILER;
  assign incoming_valid = (in_valid & ~clear) | abort_pending;
  assign incoming_last  = in_trailer | abort_pending;

  always_comb begin
    if (abort_pending) begin
      incoming_data                = '0;
      incoming_data[KIND_LSB +: 4] = KIND_TRAILER;
      incoming_data[ABORT_BIT]     = 1'b1;
    end else begin
      incoming_data = in_data;
    end
  end

  // SOURCE OF THE OUTPUT REGISTER
  assign source_valid  = skid_valid | incoming_valid;
  assign source_last   = skid_valid ? skid_last : incoming_last;
  assign source_tagged = skid_valid ? skid_tagged : ~abort_pending;
  assign source_slot   = skid_valid ? skid_slot : in_slot;
  assign source_data   = skid_valid ? skid_data : incoming_data;

  // RESULT COUNT
  // A trailer gets the count as it stands when it moves into the output register, which already includes a row
  // taken at that edge. Rows taken while the clear is high belong to no phase and are not counted.
  always_comb begin
    if (clear) begin
      count_next = '0;
    end else if (take && out_last) begin
      count_next = '0;
    end else if (take) begin
      count_next = result_count_plus_one;
    end else begin
      count_next = result_count;
    end
  end

  // The increment is kept one cycle ahead, so that m_axis_tready only selects between registered counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count          <= '0;
      result_count_plus_one <= 24'd1;
    end else begin
      result_count          <= count_next;
      result_count_plus_one <= count_next + 24'd1;
    end
  end

  always_comb begin
    out_data_next = source_data;
    if (source_last) begin
      out_data_next[RESULT_COUNT_LSB +: COUNT_W] = count_next;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (clear) begin
      out_valid <= out_valid & ~m_axis_tready;
      out_last  <= out_last & ~m_axis_tready;
    end else if (out_free) begin
      out_valid <= source_valid;
      out_last  <= source_valid & source_last;
    end
  end

  // The data keeps its last beat when the register empties. The ports are zeroed behind it instead.
  mandola_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_free & source_valid & ~clear),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_slot <= source_slot;
    out_data <= out_data_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_tagged <= 1'b0;
    end else if (out_free) begin
      out_tagged <= source_valid & source_tagged;
    end
  end

  // SKID ENTRY
  mandola_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (~skid_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_last <= incoming_last;
    skid_slot <= in_slot;
    skid_data <= incoming_data;
  end

  // A clear from the core side keeps only the beat already presented, and the skid entry behind it is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~out_free;
    end else begin
      skid_valid <= incoming_valid & ~out_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      skid_tagged <= 1'b0;
    end else if (!skid_valid) begin
      skid_tagged <= ~abort_pending;
    end
  end

  // PHASE AND ABORT
  // A clear from the core side with a phase open turns the phase into a pending abort trailer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_open    <= 1'b0;
      abort_pending <= 1'b0;
    end else if (clear) begin
      phase_open    <= 1'b0;
      abort_pending <= phase_open | abort_pending;
    end else begin
      phase_open    <= in_empty_mark | (in_accept & ~in_trailer) | (phase_open & ~in_accept);
      abort_pending <= abort_pending & skid_valid;
    end
  end

  assign hold         = abort_pending;
  assign pending      = (out_valid & out_tagged) | (skid_valid & skid_tagged);
  assign pending_slot = (out_valid & out_tagged) ? out_slot : skid_slot;

  // PORTS
  // Gated with the reset itself, so that m_axis_tvalid falls without waiting for a clock edge.
  assign m_axis_tvalid = out_valid & rst_n;
  assign m_axis_tlast  = out_last & rst_n;
  assign m_axis_tdata  = out_data & {ROW_W{m_axis_tvalid}};

endmodule
