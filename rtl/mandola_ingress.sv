// Two-entry ingress buffer with a registered ready.
module mandola_ingress
  import mandola_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                hold,

  // STREAM
  input  logic [ROW_W-1:0]    s_axis_tdata,
  input  logic                s_axis_tvalid,
  output logic                ready,

  // HEAD BEAT
  input  logic                pop,
  output logic                head_valid,
  output logic [3:0]          head_opcode,
  output logic                head_null,
  output logic [ROW_ID_W-1:0] head_row_id,
  output logic [KEY_W-1:0]    head_key
);

  localparam int BEAT_W = 4 + 1 + ROW_ID_W + KEY_W;

  logic              valid_0;
  logic              valid_1;
  logic [BEAT_W-1:0] entry_0;
  logic [BEAT_W-1:0] entry_1;
  logic [BEAT_W-1:0] beat;
  logic              push;
  logic              load_0;
  logic              shift;
  logic              load_1;
  logic              valid_1_next;
  logic              entry_0_clk;
  logic              entry_1_clk;

  // BEAT FIELDS
  assign beat = {s_axis_tdata[OPCODE_LSB +: 4],
                 s_axis_tdata[NULL_BIT],
                 s_axis_tdata[ROW_ID_LSB +: ROW_ID_W],
                 s_axis_tdata[KEY_LSB +: KEY_W]};

  // BUFFER CONTROL
  assign push         = s_axis_tvalid & ready;
  assign load_0       = push & (~valid_0 | (pop & ~valid_1));
  assign shift        = pop & valid_1;
  assign load_1       = push & valid_0 & (valid_1 | ~pop);
  assign valid_1_next = load_1 | (valid_1 & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      ready   <= 1'b0;
    end else begin
      valid_0 <= (valid_0 & ~pop) | valid_1 | push;
      valid_1 <= valid_1_next;
      ready   <= ~hold & ~valid_1_next;
    end
  end

  // ENTRIES
  mandola_clock_gate u_entry_0_gate (
    .clk       (clk),
    .enable    (load_0 | shift),
    .scan_en   (scan_en),
    .gated_clk (entry_0_clk)
  );

  mandola_clock_gate u_entry_1_gate (
    .clk       (clk),
    .enable    (load_1),
    .scan_en   (scan_en),
    .gated_clk (entry_1_clk)
  );

  always_ff @(posedge entry_0_clk) begin
    entry_0 <= valid_1 ? entry_1 : beat;
  end

  always_ff @(posedge entry_1_clk) begin
    entry_1 <= beat;
  end

  // HEAD
  assign head_valid  = valid_0;
  assign head_opcode = entry_0[BEAT_W-1 -: 4];
  assign head_null   = entry_0[ROW_ID_W + KEY_W];
  assign head_row_id = entry_0[KEY_W +: ROW_ID_W];
  assign head_key    = entry_0[0 +: KEY_W];

endmodule
