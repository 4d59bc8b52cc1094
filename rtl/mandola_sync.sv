// Two-flop synchronizer for a signal or a Gray-coded pointer from the other clock domain.
module mandola_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_0;
  logic [WIDTH-1:0] stage_1;

  // The stages have no reset. Both clocks run through every reset, so they flush long before it ends.
  always_ff @(posedge clk) begin
    stage_0 <= data_in;
    stage_1 <= stage_0;
  end

  assign data_out = stage_1;

endmodule
