// Build-table flags, the entry count and the flag copies for each group of four contexts.
module mandola_flags
  import mandola_pkg::*;
#(
  parameter  int NUM_CONTEXTS = 24,
  localparam int NUM_GROUPS   = NUM_CONTEXTS / 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // COMMANDS
  input  logic                  start,
  input  logic                  start_left_outer,
  input  logic                  start_not_exists,
  input  logic                  row,
  input  logic                  row_null,

  // INSERTION
  output logic                  insert,
  output logic [ENTRY_W-1:0]    entry_index,

  // FLAGS
  output logic                  build_empty,
  output logic                  build_null,
  output logic                  overflow,
  output logic                  left_outer,
  output logic                  not_exists,
  output logic [NUM_GROUPS-1:0] group_build_empty,
  output logic [NUM_GROUPS-1:0] group_build_null,
  output logic [NUM_GROUPS-1:0] group_left_outer,
  output logic [NUM_GROUPS-1:0] group_not_exists
);

  logic [ENTRY_W:0] entries_used;
  logic             table_full;

  (* keep *) logic [NUM_GROUPS-1:0] group_build_empty_q;
  (* keep *) logic [NUM_GROUPS-1:0] group_build_null_q;
  (* keep *) logic [NUM_GROUPS-1:0] group_left_outer_q;
  (* keep *) logic [NUM_GROUPS-1:0] group_not_exists_q;

  // INSERT DECISION
  assign table_full  = entries_used[ENTRY_W];
  assign insert      = row & ~row_null & ~table_full;
  assign entry_index = entries_used[ENTRY_W-1:0];

  // MASTER FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      build_empty  <= 1'b1;
      build_null   <= 1'b0;
      overflow     <= 1'b0;
      entries_used <= '0;
    end else if (row) begin
      build_empty <= 1'b0;
      if (row_null) begin
        build_null <= 1'b1;
      end else if (table_full) begin
        overflow <= 1'b1;
      end else begin
        entries_used <= entries_used + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_outer <= 1'b0;
      not_exists <= 1'b0;
    end else if (start) begin
      left_outer <= start_left_outer;
      not_exists <= start_not_exists;
    end
  end

  // GROUP COPIES
  // Each copy is a flop of its own, with keep on its process. Synthesis merges flops that share their input (wreduce
  // within a vector, opt_merge across cells), and only opt_merge honours keep, and only on the cell.
  for (genvar group = 0; group < NUM_GROUPS; group++) begin : g_group
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_build_empty_q[group] <= 1'b1;
        group_build_null_q[group]  <= 1'b0;
        group_left_outer_q[group]  <= 1'b0;
        group_not_exists_q[group]  <= 1'b0;
      end else begin
        group_build_empty_q[group] <= build_empty;
        group_build_null_q[group]  <= build_null;
        group_left_outer_q[group]  <= left_outer;
        group_not_exists_q[group]  <= not_exists;
      end
    end
  end

  assign group_build_empty = group_build_empty_q;
  assign group_build_null  = group_build_null_q;
  assign group_left_outer  = group_left_outer_q;
  assign group_not_exists  = group_not_exists_q;

endmodule
