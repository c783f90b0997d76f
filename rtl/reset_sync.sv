// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage_first;
  logic stage_second;

  // Assertion and release are both taken on the clock, so the logic behind
  // needs only synchronous resets and the ports close on a clock edge.
  always_ff @(posedge clk) begin
    stage_first <= ~reset_n;
    stage_second <= stage_first;
  end

  // Hold the reset inactive in test mode
  assign reset = stage_second & ~test_mode;

endmodule
