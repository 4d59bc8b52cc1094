// Continuation queue: extra rows of left outer join probes, pushed on clk_core and popped on clk_noc.
module mandola_continuation_fifo
  import mandola_pkg::*;
(
  input  logic             scan_en,

  // push side
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             core_clear,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [ROW_W-1:0] push_data,
  input  logic             push_last,

  // pop side
  input  logic             clk_noc,
  input  logic             noc_clear,
  input  logic             pop,
  output logic             head_valid,
  output logic [ROW_W-1:0] head_data,
  output logic             head_last
);

  localparam int DEPTH     = 4;
  localparam int POINTER_W = 3;    // two index bits and a lap bit

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] write_next;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_sync;
  logic [POINTER_W-1:0] read_seen;
  logic [POINTER_W-1:0] held_count;
  logic [POINTER_W-1:0] grown_count;
  logic                 push;

  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] write_sync;
  logic [POINTER_W-1:0] write_seen;
  logic [POINTER_W-1:0] read_next;

  logic [DEPTH-1:0]     entry_clk;
  logic [ROW_W:0]       entry [DEPTH];

  // PUSH SIDE
  assign push        = push_valid & push_ready;
  assign write_next  = write_pointer + {2'b00, push};
  assign held_count  = write_pointer - read_seen;
  assign grown_count = write_pointer + 3'd1 - read_seen;

  // The pointers are cleared only by the clear from the NoC side, so a core reset alone leaves them for the pop side.
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
      read_seen     <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
      read_seen     <= {read_sync[2], read_sync[2] ^ read_sync[1], read_sync[2] ^ read_sync[1] ^ read_sync[0]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || core_clear) begin
      push_ready <= 1'b0;
    end else if (push) begin
      push_ready <= ~grown_count[2];
    end else begin
      push_ready <= ~held_count[2];
    end
  end

  mandola_sync #(
    .WIDTH (POINTER_W)
  ) u_read_gray_sync (
    .clk      (clk_core),
    .data_in  (read_gray),
    .data_out (read_sync)
  );

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    mandola_clock_gate u_entry_gate (
      .clk       (clk_core),
      .enable    (push & (write_pointer[1:0] == i[1:0])),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [ROW_W:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {push_last, push_data};
    end

    assign entry[i] = stored;
  end

  // POP SIDE
  assign read_next  = read_pointer + {2'b00, pop};
  assign head_valid = read_pointer != write_seen;
  assign head_data  = entry[read_pointer[1:0]][ROW_W-1:0];
  assign head_last  = entry[read_pointer[1:0]][ROW_W];

  always_ff @(posedge clk_noc) begin
    if (noc_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
      write_seen   <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
      write_seen   <= {write_sync[2], write_sync[2] ^ write_sync[1], write_sync[2] ^ write_sync[1] ^ write_sync[0]};
    end
  end

  mandola_sync #(
    .WIDTH (POINTER_W)
  ) u_write_gray_sync (
    .clk      (clk_noc),
    .data_in  (write_gray),
    .data_out (write_sync)
  );

  // ASSERTIONS
  logic [POINTER_W-1:0] write_gray_last;
  logic [POINTER_W-1:0] read_gray_last;
  logic [POINTER_W-1:0] write_gray_change;
  logic [POINTER_W-1:0] read_gray_change;
  logic                 core_clear_last;
  logic                 noc_clear_last;

  assign write_gray_change = write_gray ^ write_gray_last;
  assign read_gray_change  = read_gray ^ read_gray_last;

  always_ff @(posedge clk_core) begin
    write_gray_last <= write_gray;
    core_clear_last <= core_clear;
    if (core_rst_n && !core_clear && !core_clear_last) begin
      assert ((write_gray_change & (write_gray_change - 3'd1)) == '0);
    end
  end

  always_ff @(posedge clk_noc) begin
    read_gray_last <= read_gray;
    noc_clear_last <= noc_clear;
    if (!noc_clear && !noc_clear_last) begin
      assert ((read_gray_change & (read_gray_change - 3'd1)) == '0);
    end
  end

endmodule
