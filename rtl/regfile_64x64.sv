// Record buffer register file wrapper
module regfile_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic read_clk;
  logic write_clk;

  // Clock each port only in cycles with an access to it
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
