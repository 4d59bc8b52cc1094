// Head table of 1,024 chain heads, four heads to a word.
module mandola_head_table
  import mandola_pkg::*;
(
  input  logic              clk,
  input  logic              read,
  input  logic [WORD_W-1:0] read_address,
  input  logic              write,
  input  logic [WORD_W-1:0] write_address,
  input  logic [63:0]       write_data,
  output logic [63:0]       read_data
);

  logic [WORD_W-1:0] address;

  assign address = write ? write_address : read_address;

  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read | write)
  );

endmodule
