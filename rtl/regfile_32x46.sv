// Voxel bitmap register file wrapper
module regfile_32x46 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic [45:0] wmask
);

  logic access;
  logic bank_clk;

  // Clock both ports from one gate
  // A scan reads and clears the same word in one cycle and needs the old
  // word, which the macro returns only while both of its clock pins rise
  // together. Its view has no arc between them, so they share one net.
  assign access = ren || wen;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  fakeregfile_32x46 u_macro (
    .rclk      (bank_clk),
    .wclk      (bank_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
