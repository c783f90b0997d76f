// Ray array
module ray_array #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic [1:0]         edge_code,

  // Triangle buffer read side
  input  logic               tr_available,
  output logic               tr_take,
  input  logic [255:0]       tr_data,
  input  logic               tr_data_valid,

  // Bitmap halves
  input  logic [1:0]         half_free,
  output logic [1:0]         half_claim,

  // Tile results to the hit merge
  input  logic               merge_stall,
  output logic               out_valid,
  output logic [LANES-1:0]   out_hit,
  output logic [12*LANES-1:0] out_voxel,
  output logic               out_half,
  output logic               out_block_end,
  output logic [5:0]         out_bx,
  output logic [5:0]         out_by,
  output logic [9:0]         out_bz
);

  localparam int WORD_BITS = 163;
  localparam int TAG_WIDTH = 27;

  typedef struct packed {
    logic [9:0]  alpha1;
    logic [9:0]  beta1;
    logic [9:0]  alpha2;
    logic [9:0]  beta2;
    logic [18:0] depth_u;
    logic [18:0] depth_v;
    logic [19:0] gamma1;
    logic [19:0] gamma2;
    logic [21:0] depth_base;
    logic [17:0] divisor;
    logic        nonzero;
    logic        first;
    logic        last;
    logic        empty;
    logic [9:0]  bz;
    logic [5:0]  by;
    logic [5:0]  bx;
    logic [1:0]  axis;
  } axis_set_t;

  // Local copy of the edge setting, which only changes while the array is empty
  logic [1:0] edge_setting;

  always_ff @(posedge clk) begin
    edge_setting <= edge_code;
  end

  // Rays per axis
  logic [8:0] rays_per_axis;

  always_comb begin
    case (edge_setting)
      2'd0:    rays_per_axis = 9'd16;
      2'd1:    rays_per_axis = 9'd64;
      default: rays_per_axis = 9'd256;
    endcase
  end

  // Word queue, two entries with the take counted while in flight
  logic [WORD_BITS-1:0] word0;
  logic [WORD_BITS-1:0] word1;
  logic [1:0]           word_count;
  logic                 word_pending;
  logic [1:0]           dispatch_axis;
  logic                 advance;
  logic                 dispatch;
  logic                 word_done;
  logic                 pop_word;
  logic                 words_full;

  logic                 head_first;
  logic                 head_last;
  logic                 head_empty;

  assign head_first = word0[103];
  assign head_last  = word0[104];
  assign head_empty = word0[105];

  assign dispatch = word_count != 2'd0 && advance;
  assign word_done = head_empty || dispatch_axis == 2'd2;
  assign pop_word = dispatch && word_done;
  assign words_full = word_count == 2'd2 || (word_count == 2'd1 && word_pending);
  assign tr_take = tr_available && !rst && (!words_full || pop_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count    <= 2'd0;
      word_pending  <= 1'b0;
      dispatch_axis <= 2'd0;
    end else begin
      word_pending <= tr_take;
      word_count   <= word_count + {1'b0, tr_data_valid} - {1'b0, pop_word};
      if (dispatch) begin
        dispatch_axis <= word_done ? 2'd0 : dispatch_axis + 2'd1;
      end
    end
  end

  // Load word1 only with a new word
  // A pop without a new word leaves word1 unread until the next word
  // arrives, so its clock stays off then.
  logic word0_clock;
  logic word1_clock;

  clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (pop_word || (tr_data_valid && word_count == 2'd0)),
    .test_enable (test_enable),
    .gated_clk   (word0_clock)
  );

  clock_gate u_word1_gate (
    .clk         (clk),
    .enable      (tr_data_valid),
    .test_enable (test_enable),
    .gated_clk   (word1_clock)
  );

  always_ff @(posedge word0_clock) begin
    word0 <= (pop_word && word_count == 2'd2) ? word1 : tr_data[WORD_BITS-1:0];
  end

  always_ff @(posedge word1_clock) begin
    word1 <= tr_data[WORD_BITS-1:0];
  end

  // Coefficients, one axis of the head word per cycle
  logic [TAG_WIDTH-1:0] dispatch_tag;
  logic [1:0]           dispatch_axis_used;
  logic                 coefficient_valid;
  axis_set_t            coefficient_set;

  assign dispatch_axis_used = head_empty ? 2'd0 : dispatch_axis;
  assign dispatch_tag = {head_first && dispatch_axis == 2'd0,
                         head_empty || (head_last && dispatch_axis == 2'd2),
                         head_empty,
                         word0[102:93], word0[92:87], word0[86:81],
                         dispatch_axis_used};

  ray_coefficients #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_coefficients (
    .clk            (clk),
    .rst            (rst),
    .advance        (advance),
    .edge_code      (edge_setting),
    .in_valid       (word_count != 2'd0),
    .in_axis        (dispatch_axis_used),
    .in_vertices    (word0[80:0]),
    .in_normal      (word0[162:106]),
    .in_tag         (dispatch_tag),
    .out_valid      (coefficient_valid),
    .out_alpha1     (coefficient_set.alpha1),
    .out_beta1      (coefficient_set.beta1),
    .out_alpha2     (coefficient_set.alpha2),
    .out_beta2      (coefficient_set.beta2),
    .out_depth_u    (coefficient_set.depth_u),
    .out_depth_v    (coefficient_set.depth_v),
    .out_gamma1     (coefficient_set.gamma1),
    .out_gamma2     (coefficient_set.gamma2),
    .out_depth_base (coefficient_set.depth_base),
    .out_divisor    (coefficient_set.divisor),
    .out_nonzero    (coefficient_set.nonzero),
    .out_tag        ({coefficient_set.first, coefficient_set.last, coefficient_set.empty,
                      coefficient_set.bz, coefficient_set.by, coefficient_set.bx, coefficient_set.axis})
  );

  // Set queue. The third entry lets the coefficient unit advance on the count alone, which keeps
  // merge_stall and half_free off the enables of its registers.
  axis_set_t  set0;
  axis_set_t  set1;
  axis_set_t  set2;
  logic [1:0] set_count;
  logic       push_set;
  logic       pop_set;

  assign advance = !coefficient_valid || set_count != 2'd3;
  assign push_set = coefficient_valid && advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_count <= 2'd0;
    end else begin
      set_count <= set_count + {1'b0, push_set} - {1'b0, pop_set};
    end
  end

  // Load set2 only on a push
  // After a pop without a push, set2 is not read before the next push
  // writes it, so pop_set is left out of its enable, which also keeps the
  // issue logic off that gate.
  logic set0_clock;
  logic set1_clock;
  logic set2_clock;

  clock_gate u_set0_gate (
    .clk         (clk),
    .enable      (pop_set || (push_set && set_count == 2'd0)),
    .test_enable (test_enable),
    .gated_clk   (set0_clock)
  );

  clock_gate u_set1_gate (
    .clk         (clk),
    .enable      (pop_set || (push_set && set_count == 2'd1)),
    .test_enable (test_enable),
    .gated_clk   (set1_clock)
  );

  clock_gate u_set2_gate (
    .clk         (clk),
    .enable      (push_set),
    .test_enable (test_enable),
    .gated_clk   (set2_clock)
  );

  always_ff @(posedge set0_clock) begin
    set0 <= (pop_set && set_count != 2'd1) ? set1 : coefficient_set;
  end

  always_ff @(posedge set1_clock) begin
    set1 <= (pop_set && set_count != 2'd2) ? set2 : coefficient_set;
  end

  always_ff @(posedge set2_clock) begin
    set2 <= coefficient_set;
  end

  // Tile issue
  logic [7:0] tile_base;
  logic [8:0] tile_end;
  logic       axis_done;
  logic       spill;
  logic       block_start;
  logic       issue;
  logic       next_half;
  logic       block_half;
  logic       tile_half;

  assign tile_end = {1'b0, tile_base} + 9'(LANES);
  assign axis_done = set0.empty || tile_end >= rays_per_axis;
  assign spill = !set0.empty && tile_end > rays_per_axis;
  assign block_start = set0.first && tile_base == 8'd0;
  assign issue = !rst && set_count != 2'd0 && (!spill || set_count != 2'd1) && !merge_stall
              && (!block_start || half_free[next_half]);
  assign pop_set = issue && axis_done;
  assign tile_half = block_start ? next_half : block_half;

  // Step the tile and claim the half. The claim leaves one cycle after the first tile of the block,
  // which is early enough because the next block on the same half is at least two tiles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_base  <= 8'd0;
      next_half  <= 1'b0;
      block_half <= 1'b0;
      half_claim <= 2'b00;
    end else begin
      half_claim <= 2'b00;
      if (issue) begin
        if (axis_done) begin
          tile_base <= set0.empty ? 8'd0 : 8'(tile_end - rays_per_axis);
        end else begin
          tile_base <= tile_end[7:0];
        end
        if (block_start) begin
          half_claim[next_half] <= 1'b1;
          next_half  <= !next_half;
          block_half <= next_half;
        end
      end
    end
  end

  // Tile tags along the lane pipeline
  localparam int STAGES = 7;

  logic [STAGES:1]       tag_valid;
  logic [STAGES:1]       tag_empty;
  logic [STAGES:1]       tag_end;
  logic [STAGES:1]       tag_half;
  logic [STAGES:1][1:0]  tag_axis;
  logic [STAGES:1][7:0]  tag_base;
  logic [STAGES:1][21:0] tag_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_empty    <= {tag_empty[STAGES-1:1], set0.empty};
    tag_end      <= {tag_end[STAGES-1:1], pop_set && set0.last};
    tag_half     <= {tag_half[STAGES-1:1], tile_half};
    tag_axis     <= {tag_axis[STAGES-1:1], set0.axis};
    tag_base     <= {tag_base[STAGES-1:1], tile_base};
    tag_position <= {tag_position[STAGES-1:1], {set0.bz, set0.by, set0.bx}};
  end

  // Delay the later coefficients to the lane step that reads them
  logic [1:0][1:0][19:0] delay_gamma1, delay_gamma2;
  logic [1:0][1:0][21:0] delay_depth_base;
  logic [2:0][1:0][17:0] delay_divisor;
  logic [2:0][1:0]       delay_nonzero;

  always_ff @(posedge clk) begin
    delay_gamma1     <= {delay_gamma1[0], set1.gamma1, set0.gamma1};
    delay_gamma2     <= {delay_gamma2[0], set1.gamma2, set0.gamma2};
    delay_depth_base <= {delay_depth_base[0], set1.depth_base, set0.depth_base};
    delay_divisor    <= {delay_divisor[1:0], set1.divisor, set0.divisor};
    delay_nonzero    <= {delay_nonzero[1:0], set1.nonzero, set0.nonzero};
  end

  // Lanes
  logic [LANES-1:0] lane_hit;
  logic [3:0]       lane_depth [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [8:0] ray_index;
    logic [3:0] ray_u;
    logic [3:0] ray_v;
    logic       next_axis;

    // Place the lane's ray in the stream. Column indices are scaled to sixteenths of the block, so the
    // lane multiplies by four bits at every edge size.
    assign ray_index = {1'b0, tile_base} + 9'(lane);

    always_comb begin
      case (edge_setting)
        2'd0: begin
          ray_u     = {ray_index[1:0], 2'b00};
          ray_v     = {ray_index[3:2], 2'b00};
          next_axis = ray_index[4];
        end
        2'd1: begin
          ray_u     = {ray_index[2:0], 1'b0};
          ray_v     = {ray_index[5:3], 1'b0};
          next_axis = ray_index[6];
        end
        default: begin
          ray_u     = ray_index[3:0];
          ray_v     = ray_index[7:4];
          next_axis = ray_index[8];
        end
      endcase
    end

    ray_lane u_lane (
      .clk        (clk),
      .edge_code  (edge_setting),
      .ray_u      (ray_u),
      .ray_v      (ray_v),
      .next_axis  (next_axis),
      .alpha1     ({set1.alpha1, set0.alpha1}),
      .beta1      ({set1.beta1, set0.beta1}),
      .alpha2     ({set1.alpha2, set0.alpha2}),
      .beta2      ({set1.beta2, set0.beta2}),
      .depth_u    ({set1.depth_u, set0.depth_u}),
      .depth_v    ({set1.depth_v, set0.depth_v}),
      .gamma1     (delay_gamma1[1]),
      .gamma2     (delay_gamma2[1]),
      .depth_base (delay_depth_base[1]),
      .divisor    (delay_divisor[2]),
      .nonzero    (delay_nonzero[2]),
      .hit        (lane_hit[lane]),
      .depth      (lane_depth[lane])
    );

    // Rebuild the ray position for the voxel
    logic [8:0] out_index;
    logic [3:0] column_u;
    logic [3:0] column_v;
    logic       out_next;
    logic [1:0] lane_axis;
    logic [3:0] voxel_x;
    logic [3:0] voxel_y;
    logic [3:0] voxel_z;

    assign out_index = {1'b0, tag_base[STAGES]} + 9'(lane);

    always_comb begin
      case (edge_setting)
        2'd0: begin
          column_u = {2'b00, out_index[1:0]};
          column_v = {2'b00, out_index[3:2]};
          out_next = out_index[4];
        end
        2'd1: begin
          column_u = {1'b0, out_index[2:0]};
          column_v = {1'b0, out_index[5:3]};
          out_next = out_index[6];
        end
        default: begin
          column_u = out_index[3:0];
          column_v = out_index[7:4];
          out_next = out_index[8];
        end
      endcase
    end

    assign lane_axis = tag_axis[STAGES] + {1'b0, out_next};

    always_comb begin
      case (lane_axis)
        2'd0: begin
          voxel_x = lane_depth[lane];
          voxel_y = column_u;
          voxel_z = column_v;
        end
        2'd1: begin
          voxel_x = column_v;
          voxel_y = lane_depth[lane];
          voxel_z = column_u;
        end
        default: begin
          voxel_x = column_u;
          voxel_y = column_v;
          voxel_z = lane_depth[lane];
        end
      endcase
    end

    always_ff @(posedge clk) begin
      out_voxel[12*lane +: 12] <= {voxel_z, voxel_y, voxel_x};
    end
  end

  // Tile result
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid     <= 1'b0;
      out_block_end <= 1'b0;
      out_hit       <= '0;
    end else begin
      out_valid     <= tag_valid[STAGES];
      out_block_end <= tag_valid[STAGES] && tag_end[STAGES];
      out_hit       <= (tag_valid[STAGES] && !tag_empty[STAGES]) ? lane_hit : '0;
    end
  end

  always_ff @(posedge clk) begin
    out_half <= tag_half[STAGES];
    {out_bz, out_by, out_bx} <= tag_position[STAGES];
  end

endmodule
