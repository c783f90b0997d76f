// Clock gate model
module ICGx4_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Open the latch while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  // Pass the clock while the latched enable is high
  assign GCLK = CLK & enable_latched;

endmodule
