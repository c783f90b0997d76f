// Hit merge unit bench
`timescale 1ns / 1ps

module hit_merge_tb #(
  parameter int LANES = 16,
  parameter int LANE_PIPE = 8
);

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 test_enable = 1'b0;
  logic [1:0]           edge_code = 2'd2;
  logic                 out_valid = 1'b0;
  logic [LANES-1:0]     out_hit = '0;
  logic [12*LANES-1:0]  out_voxel = '0;
  logic                 out_half = 1'b0;
  logic                 out_block_end = 1'b0;
  logic [5:0]           out_bx = '0;
  logic [5:0]           out_by = '0;
  logic [9:0]           out_bz = '0;
  logic                 merge_stall;
  logic [7:0]           bank_wen;
  logic [39:0]          bank_waddr;
  logic [255:0]         bank_wmask;
  logic [7:0]           bank_write_busy;
  logic                 full_valid;
  logic                 full_half;
  logic [5:0]           full_bx;
  logic [5:0]           full_by;
  logic [9:0]           full_bz;
  logic                 scan_ren = 1'b0;
  logic [4:0]           scan_raddr = '0;
  logic [255:0]         scan_rdata;
  logic                 scan_clear = 1'b0;
  logic [4:0]           scan_clear_addr = '0;
  logic                 clear_done;

  hit_merge #(.LANES(LANES), .LANE_PIPE(LANE_PIPE)) dut (.*);
  voxel_bitmap u_bitmap (.*);

  always #1 clk = !clk;

  typedef struct {
    logic [LANES-1:0]    hit;
    logic [12*LANES-1:0] voxel;
    logic                half;
    logic                last;
    logic [21:0]         position;
  } tile_t;

  typedef struct {
    logic [31:0] bits [16][8];
    logic [21:0] position;
  } block_t;

  tile_t  to_issue[$];
  tile_t  in_lanes[$];
  int     due[$];
  block_t expected[$];
  logic   half_busy [2];
  int     lane_delay = LANE_PIPE;
  int     cycle = 0;
  int     errors = 0;
  int     blocks_made = 0;
  int     blocks_checked = 0;
  int     stall_cycles = 0;
  int     stall_run = 0;
  int     longest_stall_run = 0;
  int     busy_holds = 0;
  int     late_write_cycle = -1;
  int     directed_full_cycle = -1;
  bit     extra_clears = 1'b1;
  bit     hold_next_block = 1'b0;
  int     forced_clears = 0;
  int     release_cycle = 0;
  logic   full_halves[$];
  logic [21:0] full_positions[$];

  // Place a voxel as the bitmap does
  function automatic void place(input logic [11:0] voxel, input logic [1:0] code,
                                output int bank, output int word, output int bit_index);
    int x;
    int y;
    int z;
    int h;
    int index;
    x = int'(voxel[3:0]);
    y = int'(voxel[7:4]);
    z = int'(voxel[11:8]);
    h = 2 << code;
    bank = 4 * (x % 2) + 2 * (y % 2) + (z % 2);
    index = x / 2 + h * (y / 2) + h * h * (z / 2);
    word = index / 32;
    bit_index = index % 32;
  endfunction

  // Make one block of random tiles and its reference bitmap
  task automatic make_block(input int tiles, input int percent, input logic half);
    block_t block;
    int     size;
    size = 4 << edge_code;
    block.position = 22'($urandom);
    for (int w = 0; w < 16; w++) begin
      for (int b = 0; b < 8; b++) block.bits[w][b] = '0;
    end
    for (int t = 0; t < tiles; t++) begin
      tile_t tile;
      tile.half = half;
      tile.last = t == tiles - 1;
      tile.position = block.position;
      for (int lane = 0; lane < LANES; lane++) begin
        int bank;
        int word;
        int bit_index;
        tile.hit[lane] = $urandom_range(0, 99) < percent;
        tile.voxel[12*lane +: 12] = {4'($urandom_range(0, size - 1)), 4'($urandom_range(0, size - 1)),
                                     4'($urandom_range(0, size - 1))};
        if (tile.hit[lane]) begin
          place(tile.voxel[12*lane +: 12], edge_code, bank, word, bit_index);
          block.bits[word][bank][bit_index] = 1'b1;
        end
      end
      to_issue.push_back(tile);
    end
    expected.push_back(block);
    blocks_made++;
  endtask

  // End a block with a tile that hits two words of bank 0
  task automatic make_split_block(input logic half);
    block_t block;
    tile_t  tile;
    make_block(30, 90, half);
    block = expected.pop_back();
    tile = to_issue.pop_back();
    tile.last = 1'b0;
    to_issue.push_back(tile);
    tile.hit = '0;
    tile.hit[1] = 1'b1;
    tile.hit[LANES-1] = 1'b1;
    tile.voxel[12*1 +: 12] = {4'd0, 4'd0, 4'd0};
    tile.voxel[12*(LANES-1) +: 12] = {4'd0, 4'd8, 4'd0};
    tile.last = 1'b1;
    block.bits[0][0][0] = 1'b1;
    block.bits[1][0][0] = 1'b1;
    to_issue.push_back(tile);
    expected.push_back(block);
  endtask

  // Make a block of tiles that each hit two words of one bank
  // The lower half of the lanes hits word 0 and the upper half word 1 of bank 0, or of banks 0 and
  // 4 in turn, at edge 8.
  task automatic make_two_word_block(input int tiles, input bit alternate, input logic half);
    block_t block;
    int     split;
    split = LANES / 2;
    block.position = 22'($urandom);
    for (int w = 0; w < 16; w++) begin
      for (int b = 0; b < 8; b++) block.bits[w][b] = '0;
    end
    for (int t = 0; t < tiles; t++) begin
      tile_t tile;
      int    x_odd;
      x_odd = alternate ? t % 2 : 0;
      tile.half = half;
      tile.last = t == tiles - 1;
      tile.position = block.position;
      tile.hit = '1;
      for (int lane = 0; lane < LANES; lane++) begin
        int slot;
        int x;
        int y;
        int z;
        int bank;
        int word;
        int bit_index;
        slot = lane < split ? lane : lane - split;
        x = 2 * (slot % 4) + x_odd;
        y = 2 * (slot / 4);
        z = lane < split ? 0 : 4;
        tile.voxel[12*lane +: 12] = {4'(z), 4'(y), 4'(x)};
        place(tile.voxel[12*lane +: 12], 2'd1, bank, word, bit_index);
        block.bits[word][bank][bit_index] = 1'b1;
      end
      to_issue.push_back(tile);
    end
    expected.push_back(block);
    blocks_made++;
  endtask

  // Array model: issue unless stalled, deliver after the lane delay
  initial begin
    int  next_half;
    bit  in_block;
    next_half = 0;
    in_block = 1'b0;
    half_busy[0] = 1'b0;
    half_busy[1] = 1'b0;
    forever begin
      @(negedge clk);
      cycle++;
      out_valid <= 1'b0;
      if (due.size() != 0 && due[0] == cycle) begin
        tile_t tile;
        void'(due.pop_front());
        tile = in_lanes.pop_front();
        out_valid <= 1'b1;
        out_hit <= tile.hit;
        out_voxel <= tile.voxel;
        out_half <= tile.half;
        out_block_end <= tile.last;
        {out_bz, out_by, out_bx} <= tile.position;
      end
      if (merge_stall) stall_cycles++;
      if (!rst && clear_done && !merge_stall && to_issue.size() != 0
          && (in_block || (!half_busy[next_half] && !hold_next_block))) begin
        tile_t tile;
        tile = to_issue.pop_front();
        if (tile.half != next_half[0]) begin
          $error("bench block order broken");
          errors++;
        end
        half_busy[next_half] = 1'b1;
        in_block = !tile.last;
        in_lanes.push_back(tile);
        due.push_back(cycle + lane_delay);
        if (tile.last) next_half = 1 - next_half;
      end
    end
  end

  // Time the longest run of stalled cycles
  always @(negedge clk) begin
    stall_run = merge_stall ? stall_run + 1 : 0;
    if (stall_run > longest_stall_run) longest_stall_run = stall_run;
  end

  // Note full halves in order
  always @(negedge clk) begin
    if (full_valid) begin
      full_halves.push_back(full_half);
      full_positions.push_back({full_bz, full_by, full_bx});
    end
  end

  // Scanner model: check the whole half, then clear it
  initial begin
    forever begin
      @(negedge clk);
      scan_clear <= 1'b0;
      if (full_halves.size() != 0) begin
        block_t      block;
        logic        half;
        logic [21:0] position;
        half = full_halves.pop_front();
        position = full_positions.pop_front();
        if (expected.size() == 0) begin
          $error("full_valid with no block outstanding");
          errors++;
        end else begin
          block = expected.pop_front();
          if (position != block.position) begin
            $error("block position %h, expected %h", position, block.position);
            errors++;
          end
          for (int w = 0; w < 16; w++) begin
            scan_ren <= 1'b1;
            scan_raddr <= {half, 4'(w)};
            scan_clear <= 1'b1;
            scan_clear_addr <= {half, 4'(w)};
            @(negedge clk);
            scan_ren <= 1'b0;
            scan_clear <= 1'b0;
            for (int b = 0; b < 8; b++) begin
              if (scan_rdata[32*b +: 32] !== block.bits[w][b]) begin
                $error("half %0d word %0d bank %0d: %h, expected %h", half, w, b,
                       scan_rdata[32*b +: 32], block.bits[w][b]);
                errors++;
              end
            end
          end
          blocks_checked++;
          half_busy[half] = 1'b0;
        end
      end else if (forced_clears != 0) begin
        scan_clear <= 1'b1;
        scan_clear_addr <= {1'b1, 4'(forced_clears)};
        forced_clears--;
      end else if (extra_clears && $urandom_range(0, 3) == 0) begin
        // Clear a word of a half that no block owns, which holds off hit writes
        for (int half = 0; half < 2; half++) begin
          if (!half_busy[half]) begin
            scan_clear <= 1'b1;
            scan_clear_addr <= {half[0], 4'($urandom_range(0, 15))};
          end
        end
      end
    end
  end

  // Count clears that meet hit writes, and the last write of the split word
  always @(negedge clk) begin
    if (scan_clear && (half_busy[0] || half_busy[1]) && full_halves.size() == 0) busy_holds++;
    if (bank_wen[0] && bank_waddr[4:0] == 5'd1 && directed_full_cycle == 0) late_write_cycle = cycle;
    if (full_valid && full_half == 1'b0 && directed_full_cycle == 0) directed_full_cycle = cycle;
  end

  task automatic drain();
    int limit;
    limit = 0;
    while (blocks_checked < blocks_made && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    wait (clear_done);
    $display("bitmap clear done at cycle %0d", cycle);

    // Random hits for every edge, lane delays up to LANE_PIPE
    for (int code = 0; code < 3; code++) begin
      edge_code <= 2'(code);
      lane_delay = $urandom_range(2, LANE_PIPE);
      @(negedge clk);
      for (int k = 0; k < 12; k++) begin
        case ($urandom_range(0, 3))
          0: make_block(1, 0, 1'(k % 2));
          1: make_block($urandom_range(1, 6), 100, 1'(k % 2));
          default: make_block($urandom_range(1, 40), $urandom_range(5, 60), 1'(k % 2));
        endcase
      end
      drain();
      $display("edge %0d: %0d blocks checked, %0d stall cycles, %0d held writes",
               4 << code, blocks_checked, stall_cycles, busy_holds);
    end

    // Queued hit of a finished block while the next block starts in the other half
    edge_code <= 2'd2;
    lane_delay = LANE_PIPE;
    extra_clears = 1'b0;
    @(negedge clk);
    make_split_block(1'b0);
    make_block(20, 40, 1'b1);
    late_write_cycle = 0;
    directed_full_cycle = 0;
    // Hold bank writes with clears of the free half while the last tile waits
    wait (to_issue.size() == 20);
    hold_next_block = 1'b1;
    wait (in_lanes.size() == 0);
    repeat (2) @(negedge clk);
    forced_clears = 6;
    wait (forced_clears == 0);
    hold_next_block = 1'b0;
    release_cycle = cycle;
    drain();
    if (late_write_cycle <= release_cycle) begin
      $error("queued hit written at %0d, before the next block started at %0d", late_write_cycle,
             release_cycle);
      errors++;
    end
    if (directed_full_cycle <= late_write_cycle) begin
      $error("half 0 reported full at %0d before its queued write at %0d", directed_full_cycle,
             late_write_cycle);
      errors++;
    end
    $display("next block started at cycle %0d, queued hit written at %0d, half reported full at %0d",
             release_cycle, late_write_cycle, directed_full_cycle);

    // Two-word tiles in banks 0 and 4 in turn, which the banks write side by side
    edge_code <= 2'd1;
    @(negedge clk);
    begin
      int stalls_before;
      stalls_before = stall_cycles;
      make_two_word_block(40, 1'b1, 1'b0);
      drain();
      if (stall_cycles != stalls_before) begin
        $error("two-word tiles in alternate banks stalled the array for %0d cycles",
               stall_cycles - stalls_before);
        errors++;
      end
      $display("two-word tiles in banks 0 and 4: %0d stall cycles", stall_cycles - stalls_before);

      // Two-word tiles all in bank 0 fill the queue. Each tile then retires two cycles after the
      // one before, and the array must go on as soon as a tile leaves.
      stalls_before = stall_cycles;
      longest_stall_run = 0;
      make_two_word_block(40, 1'b0, 1'b1);
      drain();
      if (stall_cycles == stalls_before) begin
        $error("two-word tiles in bank 0 never filled the queue");
        errors++;
      end
      if (longest_stall_run > 2) begin
        $error("the array stalled for %0d cycles in a row behind tiles that retire every two cycles",
               longest_stall_run);
        errors++;
      end
      $display("two-word tiles in bank 0: %0d stall cycles, at most %0d in a row",
               stall_cycles - stalls_before, longest_stall_run);
    end

    repeat (10) @(negedge clk);
    if (errors == 0 && blocks_checked == blocks_made && stall_cycles > 0 && busy_holds > 0) begin
      $display("%0d blocks checked", blocks_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d of %0d blocks, %0d stalls, %0d held writes", errors,
               blocks_checked, blocks_made, stall_cycles, busy_holds);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
