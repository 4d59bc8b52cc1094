// Behavioral model of the kit's clock gate, for the RTL proof of ECO 1's context change only (flow/eco1/context.ys):
// the enable is latched while the clock is low and gates the clock while it is high.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latched = 1'b0;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
