// Two-stage synchronizer
module sync_2ff (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic stage_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_first <= 1'b0;
      q <= 1'b0;
    end else begin
      stage_first <= d;
      q <= stage_first;
    end
  end

endmodule
