// Clock gate cell model

// The kit's own model drives its clock through timing-check nets, which a
// simulator without timing checks leaves undriven. This latch and AND stand in.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_latch;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
