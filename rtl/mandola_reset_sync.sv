// Reset synchronizer: asserts at once, releases after two clock edges.
module mandola_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_qn;
  logic second_qn;

  // FIRST STAGE
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .QN     (first_qn),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  // SECOND STAGE
  // Set rather than reset, so that its inverted output is low while the reset is held.
  DFFASRHQNx1_ASAP7_75t_L u_second (
    .QN     (second_qn),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .CLK    (clk)
  );

  // TEST BYPASS
  assign rst_n_out = test_mode ? rst_n_in : second_qn;

endmodule
