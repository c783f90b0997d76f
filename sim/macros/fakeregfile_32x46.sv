// Behavioural model of fakeregfile_32x46
module fakeregfile_32x46 (
  input  logic           rclk,
  input  logic           wclk,
  input  logic           ren_in,
  input  logic [4:0]   raddr_in,
  output logic [45:0]  rdata_out,
  input  logic           wen_in,
  input  logic [4:0]   waddr_in,
  input  logic [45:0]  wdata_in,
  input  logic [45:0]  wmask_in
);

  logic [45:0] mem [0:31];

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read returns the old word when it meets a write to the same address
  // The output changes only on a read clock edge, as the timing view's only
  // arc to it is from the rising rclk, so a gated rclk holds the last read
  // word. The record buffer reads its head once and relies on that hold.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
