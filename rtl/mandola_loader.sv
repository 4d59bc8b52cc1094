// Head-table sweep and build-row insertion into the head table and the entry banks.
module mandola_loader
  import mandola_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // SWEEP
  input  logic                  sweep_start,
  output logic                  sweeping,
  output logic                  sweep_hold,

  // STAGE 3 BUILD ROW
  input  logic                  insert,
  input  logic [BUCKET_W-1:0]   bucket,
  input  logic [ENTRY_W-1:0]    entry_index,
  input  logic [KEY_W-1:0]      key,
  input  logic [ROW_ID_W-1:0]   row_id,

  // HEAD TABLE
  input  logic [63:0]           head_word,
  output logic [HEAD_W-1:0]     bucket_head,
  output logic                  head_write,
  output logic [WORD_W-1:0]     head_write_address,
  output logic [63:0]           head_write_data,

  // ENTRY BANKS
  output logic [NUM_BANKS-1:0]  bank_write,
  output logic [WORD_W-1:0]     bank_write_address,
  output logic [ROW_W-1:0]      bank_write_data
);

  logic [WORD_W-1:0] sweep_index;
  logic              sweep_last;
  logic [HEAD_W-1:0] new_head;
  logic [63:0]       inserted_word;

  // SWEEP COUNTER
  assign sweep_last = &sweep_index;
  assign sweep_hold = sweep_start | (sweeping & ~sweep_last);

  // A core reset starts the sweep, and a finished sweep leaves the index at zero for the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping    <= 1'b1;
      sweep_index <= '0;
    end else begin
      sweeping <= sweep_hold;
      if (sweeping) begin
        sweep_index <= sweep_index + 1'b1;
      end
    end
  end

  // HEAD UPDATE
  assign new_head = {1'b1, {(HEAD_W-1-ENTRY_W){1'b0}}, entry_index};

  // One mux per head, since a variable part-select on the left was read differently by the synthesis front end.
  always_comb begin
    bucket_head = '0;
    for (int h = 0; h < 4; h++) begin
      if (bucket[1:0] == h[1:0]) begin
        bucket_head = head_word[h*HEAD_W +: HEAD_W];
      end
      inserted_word[h*HEAD_W +: HEAD_W] = (bucket[1:0] == h[1:0]) ? new_head : head_word[h*HEAD_W +: HEAD_W];
    end
  end

  assign head_write         = sweeping | insert;
  assign head_write_address = sweeping ? sweep_index : bucket[BUCKET_W-1:2];
  assign head_write_data    = sweeping ? '0 : inserted_word;

  // ENTRY WRITE
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_write[b] = insert & (entry_index[1:0] == b[1:0]);
    end
  end

  assign bank_write_address = entry_index[ENTRY_W-1:2];

  always_comb begin
    bank_write_data = '0;
    bank_write_data[ENTRY_KEY_LSB +: KEY_W]       = key;
    bank_write_data[ENTRY_ROW_ID_LSB +: ROW_ID_W] = row_id;
    bank_write_data[ENTRY_NEXT_LSB +: ENTRY_W]    = bucket_head[ENTRY_W-1:0];
    bank_write_data[ENTRY_NEXT_VALID]             = bucket_head[HEAD_VALID_BIT];
  end

endmodule
