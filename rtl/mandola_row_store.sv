// Row store: one 128-bit row per reorder slot, written on clk_core and read on clk_noc.
module mandola_row_store
  import mandola_pkg::*;
(
  // write port
  input  logic              clk_core,
  input  logic              write_enable,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic [ROW_W-1:0]  write_data,

  // read port
  input  logic              clk_noc,
  input  logic              read_enable,
  input  logic [SLOT_W-1:0] read_slot,
  output logic [ROW_W-1:0]  read_data
);

  localparam int HALF_W = ROW_W / 2;

  // LOW HALF
  fakeregfile_128x64 u_ram_lo (
    .rdata_out (read_data[HALF_W-1:0]),
    .raddr_in  (read_slot),
    .ren_in    (read_enable),
    .rclk      (clk_noc),
    .waddr_in  (write_slot),
    .wen_in    (write_enable),
    .wdata_in  (write_data[HALF_W-1:0]),
    .wmask_in  ({HALF_W{1'b1}}),
    .wclk      (clk_core)
  );

  // HIGH HALF
  fakeregfile_128x64 u_ram_hi (
    .rdata_out (read_data[ROW_W-1:HALF_W]),
    .raddr_in  (read_slot),
    .ren_in    (read_enable),
    .rclk      (clk_noc),
    .waddr_in  (write_slot),
    .wen_in    (write_enable),
    .wdata_in  (write_data[ROW_W-1:HALF_W]),
    .wmask_in  ({HALF_W{1'b1}}),
    .wclk      (clk_core)
  );

endmodule
