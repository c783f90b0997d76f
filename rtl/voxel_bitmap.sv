// Voxel bitmap
module voxel_bitmap (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic [7:0]   bank_wen,
  input  logic [39:0]  bank_waddr,
  input  logic [255:0] bank_wmask,
  output logic [7:0]   bank_write_busy,

  input  logic         scan_ren,
  input  logic [4:0]   scan_raddr,
  output logic [255:0] scan_rdata,
  input  logic         scan_clear,
  input  logic [4:0]   scan_clear_addr,

  output logic         clear_done
);

  logic [4:0] clear_word;
  logic       erase;
  logic [4:0] erase_addr;

  // Clear every word once after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_word <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_word <= clear_word + 1'b1;
      clear_done <= clear_word == 5'd31;
    end
  end

  // Give clears the write port ahead of hits
  assign erase = !clear_done || scan_clear;
  assign erase_addr = clear_done ? scan_clear_addr : clear_word;
  assign bank_write_busy = {8{erase}};

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [45:0] read_word;

    // Erase with a full mask so the unused upper bits are defined too
    regfile_32x46 u_bank (
      .clk         (clk),
      .test_enable (test_enable),
      .ren         (scan_ren),
      .raddr       (scan_raddr),
      .rdata       (read_word),
      .wen         (erase || bank_wen[bank]),
      .waddr       (erase ? erase_addr : bank_waddr[5*bank +: 5]),
      .wdata       ({46{!erase}}),
      .wmask       (erase ? {46{1'b1}} : {14'd0, bank_wmask[32*bank +: 32]})
    );

    assign scan_rdata[32*bank +: 32] = read_word[31:0];
  end

endmodule
