// Vertex sort unit bench
`timescale 1ns / 1ps

module vertex_sort_tb;

  `include "geo_reference.svh"

  localparam int LATENCY = 3;
  localparam int BLOCKS = 4000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         asm_valid = 1'b0;
  logic [3:0]   asm_n = '0;
  logic [11:0]  asm_present = '0;
  logic [323:0] asm_vertex = '0;
  logic [119:0] asm_angle = '0;
  logic [26:0]  asm_centroid = '0;
  logic [5:0]   asm_bx = '0;
  logic [5:0]   asm_by = '0;
  logic [9:0]   asm_bz = '0;
  logic [15:0]  asm_stamp = '0;
  logic         sort_valid;
  logic [3:0]   sort_n;
  logic [323:0] sort_vertex;
  logic [26:0]  sort_centroid;
  logic [5:0]   sort_bx;
  logic [5:0]   sort_by;
  logic [9:0]   sort_bz;
  logic [15:0]  sort_stamp;

  vertex_sort dut (.*);

  always #1 clk = !clk;

  typedef struct {
    logic [11:0]  present;
    logic [323:0] vertex;
    int           angle[12];
    logic [26:0]  centroid;
    logic [21:0]  position;
    logic [15:0]  stamp;
  } block_t;

  block_t expected[$];
  int     cycle = 0;
  int     sent = 0;
  int     checked = 0;
  int     errors = 0;

  // Build a block; narrow angle ranges force ties
  function automatic block_t make_block(int index);
    block_t block;
    int spread;
    block.vertex = {11{32'($urandom)}};
    block.centroid = 27'($urandom);
    block.position = 22'($urandom);
    spread = (index % 3 == 0) ? 3 : (index % 3 == 1) ? 40 : 1023;
    if (index <= 12) begin
      block.present = 12'((1 << index) - 1);
    end else if (index == 13) begin
      block.present = 12'hfff;
      spread = 0;
    end else begin
      block.present = 12'($urandom) | (index % 2 == 0 ? 12'($urandom) : 12'h0);
    end
    for (int s = 0; s < 12; s++) begin
      block.angle[s] = (index == 14) ? 1023 - 80 * s : $urandom_range(0, spread);
    end
    return block;
  endfunction

  // Compare one output block with the reference order
  task automatic check(block_t block);
    int order[12];
    int count;
    count = $countones(block.present);
    ref_order(block.present, block.angle, order);
    if (cycle - int'(block.stamp) != LATENCY || sort_n != 4'(count) || sort_centroid != block.centroid ||
        {sort_bz, sort_by, sort_bx} != block.position || sort_stamp != block.stamp) begin
      $display("ERROR block %0d: side fields or latency", checked);
      errors++;
    end
    for (int k = 0; k < count; k++) begin
      if (sort_vertex[27*k +: 27] != block.vertex[27*order[k] +: 27]) begin
        $display("ERROR block %0d: place %0d holds %h, expected slot %0d", checked, k,
                 sort_vertex[27*k +: 27], order[k]);
        errors++;
      end
    end
    checked++;
    if (checked % 1000 == 0) $display("sort: %0d blocks checked", checked);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && sort_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected sort_valid");
        errors++;
      end else begin
        check(expected.pop_front());
      end
    end
    asm_valid <= 1'b0;
    if (!rst && sent < BLOCKS && $urandom_range(0, 3) != 0) begin
      block_t block;
      block = make_block(sent);
      block.stamp = 16'(cycle + 1);
      expected.push_back(block);
      asm_valid <= 1'b1;
      asm_n <= 4'($countones(block.present));
      asm_present <= block.present;
      asm_vertex <= block.vertex;
      for (int s = 0; s < 12; s++) asm_angle[10*s +: 10] <= 10'(block.angle[s]);
      asm_centroid <= block.centroid;
      {asm_bz, asm_by, asm_bx} <= block.position;
      asm_stamp <= block.stamp;
      sent++;
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("sort: reset");
    repeat (4) @(posedge clk);
    rst = 1'b0;
    wait (checked == BLOCKS || errors > 20);
    repeat (2 * LATENCY) @(posedge clk);
    if (errors == 0 && expected.size() == 0 && !sort_valid) begin
      $display("sort: %0d blocks match the reference", checked);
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
