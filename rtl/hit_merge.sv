// Hit merge
module hit_merge #(
  parameter int LANES = 16,
  parameter int LANE_PIPE = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic [1:0]            edge_code,

  input  logic                  out_valid,
  input  logic [LANES-1:0]      out_hit,
  input  logic [12*LANES-1:0]   out_voxel,
  input  logic                  out_half,
  input  logic                  out_block_end,
  input  logic [5:0]            out_bx,
  input  logic [5:0]            out_by,
  input  logic [9:0]            out_bz,
  output logic                  merge_stall,

  output logic [7:0]            bank_wen,
  output logic [39:0]           bank_waddr,
  output logic [255:0]          bank_wmask,
  input  logic [7:0]            bank_write_busy,

  output logic                  full_valid,
  output logic                  full_half,
  output logic [5:0]            full_bx,
  output logic [5:0]            full_by,
  output logic [9:0]            full_bz
);

  // Every tile with a hit or a block end goes through the queue. The array stalls only while the
  // queued tiles and those it may still deliver fill the queue, which leaves six entries for runs of
  // tiles that need a second write while the array issues a tile every cycle.
  localparam int DEPTH = LANE_PIPE + 6;
  localparam int PTR_BITS = width_for(DEPTH - 1);
  localparam int COUNT_BITS = width_for(DEPTH);
  localparam int CREDIT_BITS = width_for(DEPTH + LANE_PIPE);

  function automatic int width_for(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) bits++;
    return bits;
  endfunction

  // Each lane is kept as {bank[2:0], word[3:0], bit[4:0]}
  typedef logic [11:0] place_t;

  place_t              in_place [LANES];
  logic                in_store;

  logic [LANES-1:0]    queue_hit [DEPTH];
  place_t              queue_place [DEPTH][LANES];
  logic                queue_half [DEPTH];
  logic                queue_end [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [COUNT_BITS-1:0] queue_count;
  logic [LANE_PIPE-1:0]  issue_window;
  logic [CREDIT_BITS-1:0] outstanding;
  logic [21:0]         half_position [2];

  logic                head_valid;
  logic [LANES-1:0]    head_pending;
  place_t              head_place [LANES];
  logic                head_half;
  logic                head_end;
  logic                next_valid;
  logic [LANES-1:0]    next_pending;
  place_t              next_place [LANES];
  logic                next_half;
  logic                next_end;

  logic                write_hold;
  logic [7:0]          head_busy;
  logic [LANES-1:0]    head_ready;
  logic [LANES-1:0]    next_ready;
  logic [LANES-1:0]    head_write;
  logic [LANES-1:0]    next_write;
  logic [7:0]          bank_active;
  logic [3:0]          bank_word [8];
  logic [7:0]          bank_half;
  logic [7:0]          write_half;
  logic [3:0]          write_word [8];
  logic [LANES-1:0]    write_lane;
  logic [7:0]          write_bit [LANES];
  logic                head_done;
  logic                head_load;
  logic                next_take;
  logic                queue_pop;
  logic                full_wait;

  // Place each lane in its bank, word and bit
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] x;
      logic [3:0] y;
      logic [3:0] z;
      logic [8:0] index;
      x = out_voxel[12*lane +: 4];
      y = out_voxel[12*lane + 4 +: 4];
      z = out_voxel[12*lane + 8 +: 4];
      case (edge_code)
        2'd0: index = {6'd0, z[1], y[1], x[1]};
        2'd1: index = {3'd0, z[2:1], y[2:1], x[2:1]};
        default: index = {z[3:1], y[3:1], x[3:1]};
      endcase
      in_place[lane] = {x[0], y[0], z[0], index};
    end
  end

  // Queue tiles with hits and every block end
  assign in_store = out_valid && (|out_hit || out_block_end);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clock;
    logic [LANES-1:0] hit;
    place_t           place [LANES];
    logic             half;
    logic             block_end;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_store && write_ptr == PTR_BITS'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      hit <= out_hit;
      place <= in_place;
      half <= out_half;
      block_end <= out_block_end;
    end

    assign queue_hit[entry] = hit;
    assign queue_place[entry] = place;
    assign queue_half[entry] = half;
    assign queue_end[entry] = block_end;
  end

  // Keep the block position per half, because a half holds one block until it is scanned
  always_ff @(posedge clk) begin
    if (out_valid && out_block_end) begin
      half_position[out_half] <= {out_bz, out_by, out_bx};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      queue_count <= '0;
    end else begin
      if (in_store) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (queue_pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(in_store) - COUNT_BITS'(queue_pop);
    end
  end

  // Count the queued tiles and one for each of the last LANE_PIPE cycles without a stall
  // A tile issued in such a cycle reaches the queue when its bit leaves the window, so the count
  // never falls short of what the queue must still take. A tile delivered sooner is counted twice
  // until then, which the count's width allows for.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_window <= '0;
      outstanding <= '0;
    end else begin
      issue_window <= {issue_window[LANE_PIPE-2:0], !merge_stall};
      outstanding <= outstanding + CREDIT_BITS'(!merge_stall) + CREDIT_BITS'(in_store)
                     - CREDIT_BITS'(issue_window[LANE_PIPE-1]) - CREDIT_BITS'(queue_pop);
    end
  end

  assign merge_stall = outstanding >= CREDIT_BITS'(DEPTH);

  // Hold the registered writes while a clear takes the write port. Clears take all eight banks at
  // once, so the whole write stage, the head and the next tile wait together.
  assign write_hold = |(bank_wen & bank_write_busy);

  // Offer the lanes of both tiles
  // A head lane goes when no lower pending lane of its bank needs another word, so the lanes of a
  // bank share the word of its lowest pending lane. A bank with no pending head lane takes the next
  // tile's lanes by the same rule, so a tile with two words in one bank holds only that bank. Each
  // lane has one write slot, so a next lane also waits while its head lane is pending.
  always_comb begin
    head_busy = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (head_pending[lane]) begin
        head_busy[head_place[lane][11:9]] = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic head_blocked;
      logic next_blocked;
      head_blocked = 1'b0;
      next_blocked = head_busy[next_place[lane][11:9]] || head_pending[lane];
      for (int lower = 0; lower < lane; lower++) begin
        if (head_pending[lower] && head_place[lower][11:9] == head_place[lane][11:9]
            && head_place[lower][8:5] != head_place[lane][8:5]) begin
          head_blocked = 1'b1;
        end
        if (next_pending[lower] && next_place[lower][11:9] == next_place[lane][11:9]
            && next_place[lower][8:5] != next_place[lane][8:5]) begin
          next_blocked = 1'b1;
        end
      end
      head_ready[lane] = head_pending[lane] && !head_blocked;
      next_ready[lane] = next_pending[lane] && !next_blocked;
    end
  end

  // Clear the pending lanes only when the write stage takes them
  assign head_write = write_hold ? '0 : head_ready;
  assign next_write = write_hold ? '0 : next_ready;

  // Find the word and half of each bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_active[bank] = 1'b0;
      bank_word[bank] = '0;
      bank_half[bank] = head_busy[bank] ? head_half : next_half;
      for (int lane = 0; lane < LANES; lane++) begin
        if (head_ready[lane] && head_place[lane][11:9] == bank[2:0]) begin
          bank_active[bank] = 1'b1;
          bank_word[bank] = bank_word[bank] | head_place[lane][8:5];
        end
        if (next_ready[lane] && next_place[lane][11:9] == bank[2:0]) begin
          bank_active[bank] = 1'b1;
          bank_word[bank] = bank_word[bank] | next_place[lane][8:5];
        end
      end
    end
  end

  // Register the writes by slot and spread them to the bank masks after the register
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wen <= '0;
      write_lane <= '0;
    end else if (!write_hold) begin
      bank_wen <= bank_active;
      write_lane <= head_ready | next_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!write_hold) begin
      write_half <= bank_half;
      write_word <= bank_word;
      for (int lane = 0; lane < LANES; lane++) begin
        write_bit[lane] <= head_pending[lane] ? {head_place[lane][11:9], head_place[lane][4:0]}
                                              : {next_place[lane][11:9], next_place[lane][4:0]};
      end
    end
  end

  always_comb begin
    // Decode each mask bit by a constant index, not by a variable bit write
    for (int position = 0; position < 256; position++) begin
      bank_wmask[position] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_wmask[position] = bank_wmask[position] || (write_lane[lane] && write_bit[lane] == 8'(position));
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      bank_waddr[5*bank +: 5] = {write_half[bank], write_word[bank]};
    end
  end

  // Retire the head once every hit has gone to the write registers. A block end waits until the
  // previous block end has been reported.
  assign head_done = head_valid && (head_pending & ~head_write) == '0 && !(head_end && full_wait);
  assign head_load = !head_valid || head_done;
  assign queue_pop = queue_count != '0 && (head_load || !next_valid);
  assign next_take = queue_pop && (next_valid || !head_load);

  // Move the next tile to the head with its lanes still pending, and the oldest queued tile to next
  // A queued tile goes straight to an empty head, so that a block end reaches the head as early as
  // without the next tile.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_pending <= '0;
      next_valid <= 1'b0;
      next_pending <= '0;
    end else begin
      if (head_load && next_valid) begin
        head_valid <= 1'b1;
        head_pending <= next_pending & ~next_write;
      end else if (head_load) begin
        head_valid <= queue_count != '0;
        head_pending <= queue_count != '0 ? queue_hit[read_ptr] : '0;
      end else begin
        head_pending <= head_pending & ~head_write;
      end
      if (next_take) begin
        next_valid <= 1'b1;
        next_pending <= queue_hit[read_ptr];
      end else if (head_load) begin
        next_valid <= 1'b0;
        next_pending <= '0;
      end else begin
        next_pending <= next_pending & ~next_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && next_valid) begin
      head_place <= next_place;
      head_half <= next_half;
      head_end <= next_end;
    end else if (queue_pop && !next_take) begin
      head_place <= queue_place[read_ptr];
      head_half <= queue_half[read_ptr];
      head_end <= queue_end[read_ptr];
    end
    if (next_take) begin
      next_place <= queue_place[read_ptr];
      next_half <= queue_half[read_ptr];
      next_end <= queue_end[read_ptr];
    end
  end

  // Report the half once the writes of its last tile have left the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      full_wait <= 1'b0;
      full_valid <= 1'b0;
    end else begin
      full_valid <= full_wait && !write_hold;
      if (head_done && head_end) begin
        full_wait <= 1'b1;
      end else if (!write_hold) begin
        full_wait <= 1'b0;
      end
    end
  end

  // Follow the head until a block end waits, which keeps head_done off these enables
  always_ff @(posedge clk) begin
    if (!full_wait) begin
      full_half <= head_half;
      {full_bz, full_by, full_bx} <= half_position[head_half];
    end
  end

  // Never overfill the queue
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_store && queue_count == COUNT_BITS'(DEPTH)))
        else $error("hit_merge queue overflow");
    end
  end

endmodule
