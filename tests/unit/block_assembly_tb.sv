// Block assembly unit bench
`timescale 1ns / 1ps

module block_assembly_tb;

  `include "geo_reference.svh"

  localparam int LATENCY = 10;
  localparam int DIRECTED = 20;
  localparam int BLOCKS = 4000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         gath_valid = 1'b0;
  logic [11:0]  gath_present = '0;
  logic [95:0]  gath_value = '0;
  logic [5:0]   gath_bx = '0;
  logic [5:0]   gath_by = '0;
  logic [9:0]   gath_bz = '0;
  logic [7:0]   gath_residual = '0;
  logic [15:0]  gath_stamp = '0;
  logic         asm_valid;
  logic [3:0]   asm_n;
  logic [11:0]  asm_present;
  logic [323:0] asm_vertex;
  logic [119:0] asm_angle;
  logic [26:0]  asm_centroid;
  logic [5:0]   asm_bx;
  logic [5:0]   asm_by;
  logic [9:0]   asm_bz;
  logic [15:0]  asm_stamp;

  block_assembly dut (.*);

  always #1 clk = !clk;

  typedef struct {
    logic [11:0] present;
    logic [95:0] value;
    logic [7:0]  residual;
    logic [21:0] position;
    logic [15:0] stamp;
  } block_t;

  block_t expected[$];
  int     cycle = 0;
  int     sent = 0;
  int     checked = 0;
  int     errors = 0;

  // Pick an edge value, often at the ends of the edge
  function automatic logic [7:0] pick_value();
    case ($urandom_range(0, 5))
      0: return 8'd0;
      1: return 8'd255;
      2: return 8'd128;
      default: return 8'($urandom);
    endcase
  endfunction

  // Build block number index: directed cases first, then random ones
  function automatic block_t make_block(int index);
    block_t block;
    block.position = 22'($urandom);
    block.residual = 8'($urandom);
    for (int s = 0; s < 12; s++) block.value[8*s +: 8] = pick_value();
    if (index <= 12) begin
      block.present = 12'((1 << index) - 1);
    end else if (index == 13) begin
      block.present = 12'hfff;
      block.value = '0;
      block.residual = 8'h80;
    end else if (index == 14) begin
      block.present = 12'hfff;
      block.value = '1;
      block.residual = 8'h7f;
    end else if (index == 15) begin
      // Slots 0, 4 and 8 meet at the block corner
      block.present = 12'h111;
      block.value = '0;
      block.residual = 8'h00;
    end else if (index == 16) begin
      block.present = 12'hfff;
      for (int s = 0; s < 12; s++) block.value[8*s +: 8] = 8'd128;
      block.residual = 8'h00;
    end else if (index == 17) begin
      block.present = 12'h00f;
      block.residual = 8'h81;
    end else if (index == 18) begin
      block.present = 12'hf00;
      block.residual = 8'h7e;
    end else if (index == 19) begin
      block.present = 12'h842;
    end else begin
      case ($urandom_range(0, 3))
        0: block.present = 12'($urandom);
        1: block.present = 12'($urandom) & 12'($urandom);
        2: block.present = 12'($urandom) | 12'($urandom);
        default: block.present = 12'hfff;
      endcase
      if ($urandom_range(0, 3) == 0) block.residual = $urandom_range(0, 1) ? 8'h7f : 8'h80;
    end
    return block;
  endfunction

  // Compare one output block with the reference
  task automatic check(block_t block);
    int count;
    int centroid[3];
    int angle[12];
    ref_assemble(block.present, block.value, block.residual, count, centroid, angle);
    if (cycle - int'(block.stamp) != LATENCY) begin
      $display("ERROR block %0d: latency %0d", checked, cycle - int'(block.stamp));
      errors++;
    end
    if (asm_n != 4'(count) || asm_present != block.present ||
        {asm_bz, asm_by, asm_bx} != block.position || asm_stamp != block.stamp) begin
      $display("ERROR block %0d: n %0d/%0d present %h/%h", checked, asm_n, count, asm_present, block.present);
      errors++;
    end
    if (count > 0 && asm_centroid != {9'(centroid[2]), 9'(centroid[1]), 9'(centroid[0])}) begin
      $display("ERROR block %0d: centroid %h, expected %0d %0d %0d", checked, asm_centroid,
               centroid[0], centroid[1], centroid[2]);
      errors++;
    end
    for (int s = 0; s < 12; s++) begin
      for (int c = 0; c < 3; c++) begin
        if (asm_vertex[27*s + 9*c +: 9] != 9'(ref_coordinate(s, c, block.value[8*s +: 8]))) begin
          $display("ERROR block %0d: slot %0d axis %0d coordinate %0d", checked, s, c,
                   asm_vertex[27*s + 9*c +: 9]);
          errors++;
        end
      end
      if (block.present[s] && asm_angle[10*s +: 10] != 10'(angle[s])) begin
        $display("ERROR block %0d: slot %0d angle %0d, expected %0d", checked, s,
                 asm_angle[10*s +: 10], angle[s]);
        errors++;
      end
    end
    checked++;
    if (checked % 1000 == 0) $display("assembly: %0d blocks checked", checked);
  endtask

  // Drive a block on most cycles and check every output
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && asm_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected asm_valid");
        errors++;
      end else begin
        check(expected.pop_front());
      end
    end
    gath_valid <= 1'b0;
    if (!rst && sent < BLOCKS && (sent < DIRECTED || $urandom_range(0, 3) != 0)) begin
      block_t block;
      block = make_block(sent);
      block.stamp = 16'(cycle + 1);
      expected.push_back(block);
      gath_valid <= 1'b1;
      gath_present <= block.present;
      gath_value <= block.value;
      gath_residual <= block.residual;
      {gath_bz, gath_by, gath_bx} <= block.position;
      gath_stamp <= block.stamp;
      sent++;
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("assembly: reset");
    repeat (4) @(posedge clk);
    rst = 1'b0;
    wait (checked == BLOCKS || errors > 20);
    repeat (2 * LATENCY) @(posedge clk);
    if (errors == 0 && expected.size() == 0 && !asm_valid) begin
      $display("assembly: %0d blocks match the reference", checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d blocks outstanding", errors, expected.size());
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
