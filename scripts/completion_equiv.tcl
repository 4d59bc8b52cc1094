set work $::env(EQUIV_WORK)
set mask $::env(EQUIV_MASK)

# WRAPPERS
# The row port's data, slot and more flag count only while row_valid is high (the row store writes on row_valid), and
# the continuation data only while cont_valid is high, so the wrappers compare them under those valids.
foreach side {old new} {
    set wrapper [open $work/wrap_$side.sv w]
    puts $wrapper "module wrap_$side import mandola_pkg::*; (
  input  logic clk, rst_n, discard, scan_en,
  input  logic \[23:0\] emit_row, emit_empty, emit_cont, result_last, first_sent,
  input  logic \[23:0\]\[ROW_W-1:0\] result_row,
  input  logic \[23:0\]\[SLOT_W-1:0\] context_slot,
  input  logic row_ready, commit_step, commit_more, cont_ready,
  input  logic \[SLOT_W-1:0\] commit_slot,
  output logic \[23:0\] result_taken,
  output logic row_valid, row_more_seen, cont_valid, cont_last,
  output logic \[SLOT_W-1:0\] row_slot_seen,
  output logic \[ROW_W-1:0\] row_data_seen, cont_data_seen,
  output logic \[1:0\] empty_valid,
  output logic \[2*SLOT_W-1:0\] empty_slot);
  logic row_more;
  logic \[SLOT_W-1:0\] row_slot;
  logic \[ROW_W-1:0\] row_data, cont_data;
  completion_$side #(.NUM_CONTEXTS(24)) u (.*);
  assign row_more_seen  = ($mask ? row_valid : 1'b1) & row_more;
  assign row_slot_seen  = ($mask ? row_valid : 1'b1) ? row_slot : '0;
  assign row_data_seen  = ($mask ? row_valid : 1'b1) ? row_data : '0;
  assign cont_data_seen = ($mask ? cont_valid : 1'b1) ? cont_data : '0;
endmodule"
    close $wrapper
}

# The clock gate feeds registers only, which the proof cuts, so a plain AND stands in for it on both sides.
set gate [open $work/clock_gate.sv w]
puts $gate "module mandola_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gated_clk);
  assign gated_clk = clk & (enable | scan_en);
endmodule"
close $gate

set names [open $work/unmatched.txt w]
foreach name {row_more row_slot row_data cont_data u.row_more u.row_slot u.row_data u.cont_data u.result_more u.result_data
              u.row_result u.cont_result} {
    puts $names $name
}
close $names

# PROOF
# Registers are matched by name and cut, so each register input and each output is proved as a combinational function.
yosys read_slang -D SYNTHESIS rtl/mandola_pkg.sv $work/clock_gate.sv $work/completion_old.sv $work/completion_new.sv \
    $work/wrap_old.sv $work/wrap_new.sv --top wrap_old --top wrap_new
yosys proc
yosys opt_clean
yosys async2sync
yosys equiv_make -blacklist $work/unmatched.txt wrap_old wrap_new equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_status -assert
