// Point scan unit bench, with the hit merge and the bitmap in front
`timescale 1ns / 1ps

module point_scan_tb #(
  parameter int LANES = 16,
  parameter int LANE_PIPE = 8
);

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 test_enable = 1'b0;
  logic [1:0]           edge_code = 2'd1;
  logic [15:0]          origin_x = '0;
  logic [15:0]          origin_y = '0;
  logic [15:0]          origin_z = '0;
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
  logic                 scan_ren;
  logic [4:0]           scan_raddr;
  logic [255:0]         scan_rdata;
  logic                 scan_clear;
  logic [4:0]           scan_clear_addr;
  logic                 clear_done;
  logic [1:0]           half_free;
  logic [1:0]           half_claim = '0;
  logic [191:0]         m_axis_tdata;
  logic [23:0]          m_axis_tkeep;
  logic                 m_axis_tlast;
  logic                 m_axis_tvalid;
  logic                 m_axis_tready = 1'b0;
  logic                 block_sent;
  logic                 idle;

  hit_merge #(.LANES(LANES), .LANE_PIPE(LANE_PIPE)) u_merge (.*);
  voxel_bitmap u_bitmap (.*);
  point_scan dut (.*);

  always #1 clk = !clk;

  typedef struct {
    logic [LANES-1:0]    hit;
    logic [12*LANES-1:0] voxel;
    logic                half;
    logic                last;
    logic [21:0]         position;
  } tile_t;

  typedef struct {
    logic [191:0] data;
    logic [23:0]  keep;
    logic         last;
  } beat_t;

  tile_t to_issue[$];
  tile_t in_lanes[$];
  int    due[$];
  beat_t expected[$];
  int    cycle = 0;
  int    errors = 0;
  int    blocks_made = 0;
  int    blocks_sent = 0;
  int    beats_seen = 0;
  int    stall_cycles = 0;
  int    half_waits = 0;
  int    lane_delay = LANE_PIPE;
  int    ready_percent = 100;
  bit    long_stalls = 1'b0;

  // Build the expected beats of one block from its voxel set
  task automatic expect_block(input logic [4095:0] voxels, input logic [21:0] position);
    int    size;
    int    h;
    int    words;
    int    count;
    beat_t beat;
    size = 4 << edge_code;
    h = size / 2;
    words = (h * h * h + 31) / 32;
    count = 0;
    beat.data = '0;
    beat.keep = '0;
    beat.last = 1'b0;
    for (int n = 0; n < 256 * words; n++) begin
      int w;
      int b;
      int i;
      int index;
      int x;
      int y;
      int z;
      w = n / 256;
      b = (n / 32) % 8;
      i = n % 32;
      index = 32 * w + i;
      if (index < h * h * h) begin
        x = 2 * (index % h) + b / 4;
        y = 2 * ((index / h) % h) + (b / 2) % 2;
        z = 2 * (index / (h * h)) + b % 2;
        if (voxels[(z * 16 + y) * 16 + x]) begin
          if (count == 4) begin
            expected.push_back(beat);
            beat.data = '0;
            beat.keep = '0;
            count = 0;
          end
          beat.data[48*count +: 48] = {16'(int'(origin_z) + int'(position[21:12]) * size + z),
                                       16'(int'(origin_y) + int'(position[11:6]) * size + y),
                                       16'(int'(origin_x) + int'(position[5:0]) * size + x)};
          beat.keep[6*count +: 6] = 6'h3f;
          count++;
        end
      end
    end
    beat.last = 1'b1;
    expected.push_back(beat);
    blocks_made++;
  endtask

  // Random hits anywhere in the block
  task automatic make_random_block(input int tiles, input int percent, input logic half);
    logic [4095:0] voxels;
    logic [21:0] position;
    int          size;
    size = 4 << edge_code;
    position = 22'($urandom);
    voxels = '0;
    for (int t = 0; t < tiles; t++) begin
      tile_t tile;
      tile.half = half;
      tile.last = t == tiles - 1;
      tile.position = position;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [3:0] x;
        logic [3:0] y;
        logic [3:0] z;
        x = 4'($urandom_range(0, size - 1));
        y = 4'($urandom_range(0, size - 1));
        z = 4'($urandom_range(0, size - 1));
        tile.hit[lane] = $urandom_range(0, 99) < percent;
        tile.voxel[12*lane +: 12] = {z, y, x};
        if (tile.hit[lane]) voxels[(int'(z) * 16 + int'(y)) * 16 + int'(x)] = 1'b1;
      end
      to_issue.push_back(tile);
    end
    expect_block(voxels, position);
  endtask

  // Six-triangle fan over a gently sloped surface, in the array's ray order
  task automatic make_surface_block(input logic half);
    logic [4095:0] voxels;
    logic [21:0] position;
    int          size;
    int          rays;
    int          level;
    int          slope_u;
    int          slope_v;
    size = 4 << edge_code;
    rays = 3 * size * size;
    position = 22'($urandom);
    level = $urandom_range(size / 4, 3 * size / 4);
    slope_u = $urandom_range(0, 2) - 1;
    slope_v = $urandom_range(0, 2) - 1;
    voxels = '0;
    for (int t = 0; t < 6 * rays / LANES; t++) begin
      tile_t tile;
      tile.half = half;
      tile.last = t == 6 * rays / LANES - 1;
      tile.position = position;
      for (int lane = 0; lane < LANES; lane++) begin
        int r;
        int triangle;
        int axis;
        int i;
        int j;
        int k;
        int sector;
        int p [3];
        triangle = (t * LANES + lane) / rays;
        r = (t * LANES + lane) % rays;
        axis = r / (size * size);
        i = r % size;
        j = (r / size) % size;
        sector = 0;
        if (2 * j + 1 >= size) sector += 3;
        if (2 * i + 1 >= size) sector = sector == 3 ? 4 : 2;
        if (2 * (i + j) + 2 < size || 2 * (i + j) + 2 > 3 * size) sector = sector == 0 ? 1 : 5;
        k = level + (slope_u * (2 * i + 1 - size)) / 4 + (slope_v * (2 * j + 1 - size)) / 4;
        if (k < 0) k = 0;
        if (k >= size) k = size - 1;
        p[2] = k;
        p[0] = i;
        p[1] = j;
        tile.hit[lane] = axis == 2 && sector == triangle;
        tile.voxel[12*lane +: 12] = {4'(p[2]), 4'(p[1]), 4'(p[0])};
        if (tile.hit[lane]) voxels[(p[2] * 16 + p[1]) * 16 + p[0]] = 1'b1;
      end
      to_issue.push_back(tile);
    end
    expect_block(voxels, position);
  endtask

  // Array model: claim the free half, issue unless stalled, deliver after the lane delay
  initial begin
    int next_half;
    bit in_block;
    next_half = 0;
    in_block = 1'b0;
    forever begin
      @(negedge clk);
      cycle++;
      out_valid <= 1'b0;
      half_claim <= '0;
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
      if (to_issue.size() != 0 && merge_stall) stall_cycles++;
      if (to_issue.size() != 0 && !in_block && !half_free[next_half]) half_waits++;
      if (!rst && !merge_stall && to_issue.size() != 0 && (in_block || half_free[next_half])) begin
        tile_t tile;
        tile = to_issue.pop_front();
        if (!in_block) half_claim[next_half] <= 1'b1;
        in_block = !tile.last;
        tile.half = next_half[0];
        in_lanes.push_back(tile);
        due.push_back(cycle + lane_delay);
        if (tile.last) next_half = 1 - next_half;
      end
    end
  end

  // Point port: random or long back-pressure
  initial begin
    forever begin
      @(negedge clk);
      // End a long stall early once the phase is over, so it cannot run into the next one
      if (long_stalls && $urandom_range(0, 199) == 0) begin
        int length;
        length = $urandom_range(100, 300);
        m_axis_tready <= 1'b0;
        for (int k = 0; k < length && long_stalls; k++) @(negedge clk);
      end
      m_axis_tready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // Check every beat and that a waiting beat holds still
  beat_t held;
  bit    waiting;

  always @(posedge clk) begin
    if (rst) begin
      waiting = 1'b0;
    end else begin
      if (waiting && (!m_axis_tvalid || m_axis_tdata != held.data || m_axis_tkeep != held.keep
                      || m_axis_tlast != held.last)) begin
        $error("beat changed while waiting for ready");
        errors++;
      end
      waiting = m_axis_tvalid && !m_axis_tready;
      held.data = m_axis_tdata;
      held.keep = m_axis_tkeep;
      held.last = m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready) begin
        beats_seen++;
        if (expected.size() == 0) begin
          $error("unexpected beat %h", m_axis_tdata);
          errors++;
        end else begin
          beat_t beat;
          beat = expected.pop_front();
          if (m_axis_tdata != beat.data || m_axis_tkeep != beat.keep || m_axis_tlast != beat.last) begin
            $error("beat %0d: data %h keep %h last %b, expected %h %h %b", beats_seen, m_axis_tdata,
                   m_axis_tkeep, m_axis_tlast, beat.data, beat.keep, beat.last);
            errors++;
          end
        end
      end
      if (block_sent) blocks_sent++;
    end
  end

  // Wait until every block has left the point port
  task automatic drain(input string name);
    int start;
    int limit;
    start = cycle;
    limit = 0;
    while ((blocks_sent < blocks_made || !idle) && limit < 40000) begin
      @(negedge clk);
      limit++;
    end
    if (limit == 40000) begin
      $error("%s: timed out with %0d of %0d blocks sent", name, blocks_sent, blocks_made);
      errors++;
    end
    $display("%s: %0d blocks sent, %0d beats, %0d cycles, %0d stall cycles, %0d half waits", name,
             blocks_sent, beats_seen, cycle - start, stall_cycles, half_waits);
  endtask

  initial begin
    int seed;
    int surface_stalls;
    int surface_cycles;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(negedge clk);
    if (half_free != 2'b00 || !idle) begin
      $error("halves free before the bitmap clear");
      errors++;
    end
    wait (half_free == 2'b11);
    $display("halves free at cycle %0d", cycle);

    // Random hits and empty blocks at every edge, random ready
    ready_percent = 60;
    for (int code = 0; code < 3; code++) begin
      edge_code <= 2'(code);
      origin_x <= 16'($urandom);
      origin_y <= 16'($urandom);
      origin_z <= 16'($urandom);
      lane_delay = $urandom_range(2, LANE_PIPE);
      @(negedge clk);
      for (int k = 0; k < 10; k++) begin
        case ($urandom_range(0, 3))
          0: make_random_block(1, 0, 1'b0);
          1: make_random_block($urandom_range(1, 4), 100, 1'b0);
          default: make_random_block($urandom_range(1, 30), $urandom_range(2, 50), 1'b0);
        endcase
      end
      drain($sformatf("edge %0d", 4 << code));
    end

    // Long stalls on the point port
    long_stalls = 1'b1;
    ready_percent = 80;
    edge_code <= 2'd1;
    @(negedge clk);
    for (int k = 0; k < 12; k++) make_random_block($urandom_range(1, 20), 30, 1'b0);
    drain("long stalls");
    long_stalls = 1'b0;

    // Six-triangle edge-8 surfaces must stream without a stall
    ready_percent = 100;
    lane_delay = LANE_PIPE;
    edge_code <= 2'd1;
    @(negedge clk);
    stall_cycles = 0;
    half_waits = 0;
    surface_cycles = cycle;
    for (int k = 0; k < 8; k++) make_surface_block(1'b0);
    drain("edge 8 surfaces");
    surface_cycles = cycle - surface_cycles;
    surface_stalls = stall_cycles + half_waits;
    if (surface_stalls != 0) begin
      $error("edge 8 surfaces: %0d stall cycles, %0d half waits", stall_cycles, half_waits);
      errors++;
    end

    if (errors == 0 && expected.size() == 0 && blocks_sent == blocks_made) begin
      $display("%0d blocks, %0d beats checked", blocks_sent, beats_seen);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d of %0d blocks sent, %0d beats left", errors, blocks_sent,
               blocks_made, expected.size());
    end
    $finish;
  end

  initial begin
    #600000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
