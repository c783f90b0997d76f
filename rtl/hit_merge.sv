// Hit merge
module hit_merge #(
  parameter int LANES = 16,
  parameter int LANE_PIPE = 12
) (
  input  logic                  clk,
  input  logic                  rst,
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

  // Room for the tiles still in the lanes plus four tiles of slack
  localparam int DEPTH = LANE_PIPE + 6;
  localparam int FIFO_DEPTH = DEPTH - 1;
  localparam int PTR_BITS = width_for(FIFO_DEPTH - 1);
  localparam int COUNT_BITS = width_for(DEPTH);
  localparam int STALL_LEVEL = DEPTH - LANE_PIPE - 2;

  function automatic int width_for(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) bits++;
    return bits;
  endfunction

  // Each lane is kept as {bank[2:0], word[3:0], bit[4:0]}
  typedef logic [11:0] place_t;

  logic [LANES-1:0]  in_hit;
  place_t            in_place [LANES];
  logic              in_store;

  logic [LANES-1:0]  fifo_hit [FIFO_DEPTH];
  place_t            fifo_place [FIFO_DEPTH][LANES];
  logic              fifo_half [FIFO_DEPTH];
  logic              fifo_end [FIFO_DEPTH];
  logic [21:0]       fifo_position [FIFO_DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [COUNT_BITS-1:0] fifo_count;

  logic              head_valid;
  logic [LANES-1:0]  head_pending;
  place_t            head_place [LANES];
  logic              head_half;
  logic              head_end;
  logic [21:0]       head_position;

  logic [3:0]        bank_word [8];
  logic [7:0]        bank_active;
  logic [LANES-1:0]  lane_write;
  logic              head_done;
  logic              head_load;
  logic              fifo_pop;
  logic              fifo_push;
  logic [COUNT_BITS-1:0] occupancy;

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

  // Drop tiles without hits unless they end a block
  assign in_hit = out_valid ? out_hit : '0;
  assign in_store = out_valid && (|out_hit || out_block_end);

  // Pick the word of the lowest pending lane in each bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic seen;
      seen = 1'b0;
      bank_word[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (head_pending[lane] && head_place[lane][11:9] == bank[2:0] && !seen) begin
          bank_word[bank] = head_place[lane][8:5];
        end
        seen = seen || (head_pending[lane] && head_place[lane][11:9] == bank[2:0]);
      end
      bank_active[bank] = seen && !bank_write_busy[bank];
    end
  end

  // Write every pending lane that shares its bank's word
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] bank;
      bank = head_place[lane][11:9];
      lane_write[lane] = head_pending[lane] && !bank_write_busy[bank]
                         && head_place[lane][8:5] == bank_word[bank];
    end
  end

  always_comb begin
    bank_wmask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_write[lane]) begin
        bank_wmask[{head_place[lane][11:9], head_place[lane][4:0]}] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_wen[bank] = bank_active[bank];
      bank_waddr[5*bank +: 5] = {head_half, bank_word[bank]};
    end
  end

  // Retire the head once every hit has been written
  assign head_done = head_valid && ((head_pending & ~lane_write) == '0);
  assign head_load = !head_valid || head_done;
  assign fifo_pop = head_load && fifo_count != '0;
  assign fifo_push = in_store && !(head_load && fifo_count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_pending <= '0;
    end else if (head_load) begin
      if (fifo_count != '0) begin
        head_valid <= 1'b1;
        head_pending <= fifo_hit[read_ptr];
      end else begin
        head_valid <= in_store;
        head_pending <= in_hit;
      end
    end else begin
      head_pending <= head_pending & ~lane_write;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (fifo_count != '0) begin
        head_place <= fifo_place[read_ptr];
        head_half <= fifo_half[read_ptr];
        head_end <= fifo_end[read_ptr];
        head_position <= fifo_position[read_ptr];
      end else begin
        head_place <= in_place;
        head_half <= out_half;
        head_end <= out_block_end;
        head_position <= {out_bz, out_by, out_bx};
      end
    end
  end

  // Queue tiles behind the head
  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_hit[write_ptr] <= in_hit;
      fifo_place[write_ptr] <= in_place;
      fifo_half[write_ptr] <= out_half;
      fifo_end[write_ptr] <= out_block_end;
      fifo_position[write_ptr] <= {out_bz, out_by, out_bx};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        write_ptr <= (write_ptr == PTR_BITS'(FIFO_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (fifo_pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(FIFO_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_BITS'(fifo_push) - COUNT_BITS'(fifo_pop);
    end
  end

  // Stall while fewer than LANE_PIPE + 2 entries are free
  assign occupancy = fifo_count + COUNT_BITS'(head_valid);
  assign merge_stall = occupancy > COUNT_BITS'(STALL_LEVEL);

  // Report the half once the block's last tile has retired
  always_ff @(posedge clk) begin
    if (rst) begin
      full_valid <= 1'b0;
    end else begin
      full_valid <= head_done && head_end;
    end
  end

  always_ff @(posedge clk) begin
    if (head_done && head_end) begin
      full_half <= head_half;
      {full_bz, full_by, full_bx} <= head_position;
    end
  end

  // Never overfill the queue
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fifo_push && fifo_count == COUNT_BITS'(FIFO_DEPTH)))
        else $error("hit_merge queue overflow");
    end
  end

endmodule
