// Block assembly
module block_assembly (
  input  logic         clk,
  input  logic         rst,
  input  logic         gath_valid,
  input  logic [11:0]  gath_present,
  input  logic [95:0]  gath_value,
  input  logic [5:0]   gath_bx,
  input  logic [5:0]   gath_by,
  input  logic [9:0]   gath_bz,
  input  logic [7:0]   gath_residual,
  input  logic [15:0]  gath_stamp,
  output logic         asm_valid,
  output logic [3:0]   asm_n,
  output logic [11:0]  asm_present,
  output logic [323:0] asm_vertex,
  output logic [119:0] asm_angle,
  output logic [26:0]  asm_centroid,
  output logic [5:0]   asm_bx,
  output logic [5:0]   asm_by,
  output logic [9:0]   asm_bz,
  output logic [15:0]  asm_stamp
);

  localparam int STAGES = 10;

  // Coordinate of slot s along axis c, from the slot's edge value
  function automatic logic [8:0] coordinate(input int s, input int c, input logic [7:0] value);
    int axis;
    int u;
    axis = s / 4;
    u = (axis + 1) % 3;
    if (c == axis) begin
      coordinate = {1'b0, value};
    end else if (c == u) begin
      coordinate = (s % 2 == 1) ? 9'd256 : 9'd0;
    end else begin
      coordinate = ((s / 2) % 2 == 1) ? 9'd256 : 9'd0;
    end
  endfunction

  // Rounded reciprocal of the vertex count, scaled by 2^16
  function automatic logic [16:0] reciprocal(input logic [3:0] count);
    logic [16:0] table_value;
    case (count)
      4'd1:    table_value = 17'd65536;
      4'd2:    table_value = 17'd32768;
      4'd3:    table_value = 17'd21845;
      4'd4:    table_value = 17'd16384;
      4'd5:    table_value = 17'd13107;
      4'd6:    table_value = 17'd10923;
      4'd7:    table_value = 17'd9362;
      4'd8:    table_value = 17'd8192;
      4'd9:    table_value = 17'd7282;
      4'd10:   table_value = 17'd6554;
      4'd11:   table_value = 17'd5958;
      4'd12:   table_value = 17'd5461;
      default: table_value = 17'd0;
    endcase
    return table_value;
  endfunction

  // Control and side fields, delayed to the output
  logic [STAGES-1:0] valid_pipe;
  logic [11:0]       present_pipe [STAGES];
  logic [95:0]       value_pipe [STAGES];
  logic [21:0]       position_pipe [STAGES];
  logic [15:0]       stamp_pipe [STAGES];
  logic [7:0]        residual_pipe [4];
  logic [3:0]        count_pipe [1:STAGES-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], gath_valid};
    end
  end

  always_ff @(posedge clk) begin
    present_pipe[0] <= gath_present;
    value_pipe[0] <= gath_value;
    position_pipe[0] <= {gath_bz, gath_by, gath_bx};
    stamp_pipe[0] <= gath_stamp;
    residual_pipe[0] <= gath_residual;
    residual_pipe[1] <= residual_pipe[0];
    residual_pipe[2] <= residual_pipe[1];
    residual_pipe[3] <= residual_pipe[2];
    for (int stage = 1; stage < STAGES; stage++) begin
      present_pipe[stage] <= present_pipe[stage-1];
      value_pipe[stage] <= value_pipe[stage-1];
      position_pipe[stage] <= position_pipe[stage-1];
      stamp_pipe[stage] <= stamp_pipe[stage-1];
    end
    for (int stage = 2; stage < STAGES; stage++) begin
      count_pipe[stage] <= count_pipe[stage-1];
    end
  end

  // Stage 1: count, sums and extremes per axis
  // The gather fields are registered first, because they come from the far
  // side of the edge store. Only the four slots on axis c carry an edge value
  // along c. The others sit at 0 or 256, so they enter the sums as a count of
  // corners and the extremes as two flags.
  logic [11:0] present;
  logic [95:0] value;

  assign present = present_pipe[0];
  assign value = value_pipe[0];

  logic [3:0]  count_next;
  logic [11:0] sum_next [3];
  logic [8:0]  low_next [3];
  logic [8:0]  high_next [3];

  always_comb begin
    count_next = '0;
    for (int s = 0; s < 12; s++) begin
      count_next = count_next + {3'd0, present[s]};
    end

    for (int c = 0; c < 3; c++) begin
      logic [3:0]  corners;
      logic        any_zero;
      logic        any_full;
      logic        any_edge;
      logic [9:0]  edge_sum;
      logic [7:0]  pair_low [2];
      logic [7:0]  pair_high [2];
      logic [7:0]  edge_low;
      logic [7:0]  edge_high;

      // Gather the corner slots
      corners = '0;
      any_zero = 1'b0;
      any_full = 1'b0;
      for (int s = 0; s < 12; s++) begin
        if (s / 4 != c) begin
          if (coordinate(s, c, 8'd0) == 9'd256) begin
            corners = corners + {3'd0, present[s]};
            any_full = any_full | present[s];
          end else begin
            any_zero = any_zero | present[s];
          end
        end
      end

      // Reduce the edge slots in a tree of pairs
      edge_sum = '0;
      for (int k = 0; k < 4; k++) begin
        edge_sum = edge_sum + (present[4*c + k] ? {2'd0, value[8*(4*c + k) +: 8]} : 10'd0);
      end
      for (int pair = 0; pair < 2; pair++) begin
        logic [7:0] first_low;
        logic [7:0] second_low;
        logic [7:0] first_high;
        logic [7:0] second_high;
        first_low = present[4*c + 2*pair] ? value[8*(4*c + 2*pair) +: 8] : 8'd255;
        second_low = present[4*c + 2*pair + 1] ? value[8*(4*c + 2*pair + 1) +: 8] : 8'd255;
        first_high = present[4*c + 2*pair] ? value[8*(4*c + 2*pair) +: 8] : 8'd0;
        second_high = present[4*c + 2*pair + 1] ? value[8*(4*c + 2*pair + 1) +: 8] : 8'd0;
        pair_low[pair] = (second_low < first_low) ? second_low : first_low;
        pair_high[pair] = (second_high > first_high) ? second_high : first_high;
      end
      edge_low = (pair_low[1] < pair_low[0]) ? pair_low[1] : pair_low[0];
      edge_high = (pair_high[1] > pair_high[0]) ? pair_high[1] : pair_high[0];
      any_edge = |present[4*c +: 4];

      sum_next[c] = {corners, 8'd0} + {2'd0, edge_sum};
      if (any_zero) begin
        low_next[c] = 9'd0;
      end else if (any_edge) begin
        low_next[c] = {1'b0, edge_low};
      end else if (any_full) begin
        low_next[c] = 9'd256;
      end else begin
        low_next[c] = 9'd511;
      end
      if (any_full) begin
        high_next[c] = 9'd256;
      end else begin
        high_next[c] = {1'b0, edge_high};
      end
    end
  end

  logic [16:0] reciprocal_1;
  logic [11:0] sum_1 [3];
  logic [8:0]  low_1 [3];
  logic [8:0]  high_1 [3];

  always_ff @(posedge clk) begin
    count_pipe[1] <= count_next;
    reciprocal_1 <= reciprocal(count_next);
    sum_1 <= sum_next;
    low_1 <= low_next;
    high_1 <= high_next;
  end

  // Stage 2: partial products and dominant axis
  logic [8:0]  range_2 [3];
  logic [1:0]  axis_next;
  logic [16:0] product_2 [3][4];
  logic [1:0]  axis_2;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      range_2[c] = high_1[c] - low_1[c];
    end

    // Pick the smallest range, the lower axis on a tie
    if (range_2[0] <= range_2[1] && range_2[0] <= range_2[2]) begin
      axis_next = 2'd0;
    end else if (range_2[1] <= range_2[2]) begin
      axis_next = 2'd1;
    end else begin
      axis_next = 2'd2;
    end
  end

  // Split the reciprocal in four digits to keep each product short
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      product_2[c][3] <= 17'(sum_1[c] * reciprocal_1[16:12]);
      product_2[c][2] <= 17'(sum_1[c] * reciprocal_1[11:8]);
      product_2[c][1] <= 17'(sum_1[c] * reciprocal_1[7:4]);
      product_2[c][0] <= 17'(sum_1[c] * reciprocal_1[3:0]);
    end
    axis_2 <= axis_next;
  end

  // Stage 3: mean position, rounded and clamped to the block
  logic [8:0] mean_next [3];
  logic [8:0] mean_3 [3];
  logic [1:0] axis_3;
  logic [8:0] centroid_u_3;
  logic [8:0] centroid_v_3;
  logic [8:0] vertex_u_3 [12];
  logic [8:0] vertex_v_3 [12];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [28:0] total;
      logic [12:0] rounded;
      total = {product_2[c][3], 12'd0} + {4'd0, product_2[c][2], 8'd0} + {8'd0, product_2[c][1], 4'd0}
              + {12'd0, product_2[c][0]} + 29'd32768;
      rounded = total[28:16];
      mean_next[c] = (rounded > 13'd256) ? 9'd256 : rounded[8:0];
    end
  end

  // Project the centroid and the vertices on the plane of the dominant axis
  always_ff @(posedge clk) begin
    mean_3 <= mean_next;
    axis_3 <= axis_2;
    case (axis_2)
      2'd1: begin
        centroid_u_3 <= mean_next[2];
        centroid_v_3 <= mean_next[0];
      end
      2'd2: begin
        centroid_u_3 <= mean_next[0];
        centroid_v_3 <= mean_next[1];
      end
      default: begin
        centroid_u_3 <= mean_next[1];
        centroid_v_3 <= mean_next[2];
      end
    endcase
    for (int s = 0; s < 12; s++) begin
      case (axis_2)
        2'd1: begin
          vertex_u_3[s] <= coordinate(s, 2, value_pipe[2][8*s +: 8]);
          vertex_v_3[s] <= coordinate(s, 0, value_pipe[2][8*s +: 8]);
        end
        2'd2: begin
          vertex_u_3[s] <= coordinate(s, 0, value_pipe[2][8*s +: 8]);
          vertex_v_3[s] <= coordinate(s, 1, value_pipe[2][8*s +: 8]);
        end
        default: begin
          vertex_u_3[s] <= coordinate(s, 1, value_pipe[2][8*s +: 8]);
          vertex_v_3[s] <= coordinate(s, 2, value_pipe[2][8*s +: 8]);
        end
      endcase
    end
  end

  // Stage 4: residual on the dominant axis
  logic [9:0]  shifted;
  logic [26:0] centroid_next;

  always_comb begin
    case (axis_3)
      2'd1: shifted = {1'b0, mean_3[1]};
      2'd2: shifted = {1'b0, mean_3[2]};
      default: shifted = {1'b0, mean_3[0]};
    endcase
    shifted = shifted + {{2{residual_pipe[3][7]}}, residual_pipe[3]};
    if (shifted[9]) begin
      shifted = 10'd0;
    end else if (shifted > 10'd256) begin
      shifted = 10'd256;
    end

    centroid_next = {mean_3[2], mean_3[1], mean_3[0]};
    case (axis_3)
      2'd1: centroid_next[17:9] = shifted[8:0];
      2'd2: centroid_next[26:18] = shifted[8:0];
      default: centroid_next[8:0] = shifted[8:0];
    endcase
  end

  // Distances from the centroid as magnitude and sign
  logic [8:0]  magnitude_u_4 [12];
  logic [8:0]  magnitude_v_4 [12];
  logic [11:0] positive_u_4;
  logic [11:0] negative_u_4;
  logic [11:0] positive_v_4;
  logic [11:0] negative_v_4;
  logic [26:0] centroid_4;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 12; s++) begin
      logic [9:0] ahead_u;
      logic [9:0] behind_u;
      logic [9:0] ahead_v;
      logic [9:0] behind_v;

      // Subtract both ways at once and keep the positive one
      ahead_u = {1'b0, vertex_u_3[s]} - {1'b0, centroid_u_3};
      behind_u = {1'b0, centroid_u_3} - {1'b0, vertex_u_3[s]};
      ahead_v = {1'b0, vertex_v_3[s]} - {1'b0, centroid_v_3};
      behind_v = {1'b0, centroid_v_3} - {1'b0, vertex_v_3[s]};
      magnitude_u_4[s] <= ahead_u[9] ? behind_u[8:0] : ahead_u[8:0];
      magnitude_v_4[s] <= ahead_v[9] ? behind_v[8:0] : ahead_v[8:0];
      positive_u_4[s] <= behind_u[9];
      negative_u_4[s] <= ahead_u[9];
      positive_v_4[s] <= behind_v[9];
      negative_v_4[s] <= ahead_v[9];
    end
    centroid_4 <= centroid_next;
  end

  // Stage 5: quadrant, numerator and divisor per vertex
  logic [1:0]  quadrant_5 [12];
  logic [8:0]  remainder_5 [12];
  logic [9:0]  divisor_5 [12];
  logic [10:0] triple_5 [12];
  logic [26:0] centroid_5;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 12; s++) begin
      logic [9:0] sum;
      sum = {1'b0, magnitude_u_4[s]} + {1'b0, magnitude_v_4[s]};
      divisor_5[s] <= sum;
      triple_5[s] <= {2'd0, magnitude_u_4[s]} + {2'd0, magnitude_v_4[s]} + {sum, 1'b0};
      if (positive_u_4[s] && !negative_v_4[s]) begin
        quadrant_5[s] <= 2'd0;
        remainder_5[s] <= magnitude_v_4[s];
      end else if (!positive_u_4[s] && positive_v_4[s]) begin
        quadrant_5[s] <= 2'd1;
        remainder_5[s] <= magnitude_u_4[s];
      end else if (negative_u_4[s] && !positive_v_4[s]) begin
        quadrant_5[s] <= 2'd2;
        remainder_5[s] <= magnitude_v_4[s];
      end else begin
        quadrant_5[s] <= 2'd3;
        remainder_5[s] <= magnitude_u_4[s];
      end
    end
    centroid_5 <= centroid_4;
  end

  // Stages 6 to 9: two quotient bits each
  // The remainder stays below the divisor, at most 512, so it fits in 9 bits.
  function automatic logic [10:0] radix4_step(input logic [8:0] remainder, input logic [9:0] divisor,
                                              input logic [10:0] triple);
    logic [10:0] shifted;
    logic [10:0] twice;
    shifted = {remainder, 2'b00};
    twice = {divisor, 1'b0};
    if (shifted >= triple) begin
      radix4_step = {2'd3, 9'(shifted - triple)};
    end else if (shifted >= twice) begin
      radix4_step = {2'd2, 9'(shifted - twice)};
    end else if (shifted >= {1'b0, divisor}) begin
      radix4_step = {2'd1, 9'(shifted - {1'b0, divisor})};
    end else begin
      radix4_step = {2'd0, shifted[8:0]};
    end
  endfunction

  logic [1:0]  quadrant_pipe [6:8][12];
  logic [5:0]  quotient_pipe [6:8][12];
  logic [8:0]  remainder_pipe [6:8][12];
  logic [9:0]  divisor_pipe [6:8][12];
  logic [10:0] triple_pipe [6:8][12];
  logic [26:0] centroid_pipe [6:8];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 12; s++) begin
      logic [10:0] step;
      step = radix4_step(remainder_5[s], divisor_5[s], triple_5[s]);
      quotient_pipe[6][s] <= {4'd0, step[10:9]};
      remainder_pipe[6][s] <= step[8:0];
    end
    quadrant_pipe[6] <= quadrant_5;
    divisor_pipe[6] <= divisor_5;
    triple_pipe[6] <= triple_5;
    centroid_pipe[6] <= centroid_5;

    for (int stage = 7; stage <= 8; stage++) begin
      for (int s = 0; s < 12; s++) begin
        logic [10:0] step;
        step = radix4_step(remainder_pipe[stage-1][s], divisor_pipe[stage-1][s], triple_pipe[stage-1][s]);
        quotient_pipe[stage][s] <= {quotient_pipe[stage-1][s][3:0], step[10:9]};
        remainder_pipe[stage][s] <= step[8:0];
      end
      quadrant_pipe[stage] <= quadrant_pipe[stage-1];
      divisor_pipe[stage] <= divisor_pipe[stage-1];
      triple_pipe[stage] <= triple_pipe[stage-1];
      centroid_pipe[stage] <= centroid_pipe[stage-1];
    end
  end

  logic [119:0] angle_9;
  logic [26:0]  centroid_9;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 12; s++) begin
      logic [10:0] step;
      step = radix4_step(remainder_pipe[8][s], divisor_pipe[8][s], triple_pipe[8][s]);
      // A vertex on the centroid in projection takes angle 0
      if (divisor_pipe[8][s] == 10'd0) begin
        angle_9[10*s +: 10] <= '0;
      end else begin
        angle_9[10*s +: 10] <= {quadrant_pipe[8][s], quotient_pipe[8][s], step[10:9]};
      end
    end
    centroid_9 <= centroid_pipe[8];
  end

  // Outputs
  assign asm_valid = valid_pipe[STAGES-1];
  assign asm_n = count_pipe[STAGES-1];
  assign asm_present = present_pipe[STAGES-1];
  assign asm_angle = angle_9;
  assign asm_centroid = centroid_9;
  assign asm_bx = position_pipe[STAGES-1][5:0];
  assign asm_by = position_pipe[STAGES-1][11:6];
  assign asm_bz = position_pipe[STAGES-1][21:12];
  assign asm_stamp = stamp_pipe[STAGES-1];

  // Expand the edge values into vertex coordinates
  always_comb begin
    for (int s = 0; s < 12; s++) begin
      for (int c = 0; c < 3; c++) begin
        asm_vertex[27*s + 9*c +: 9] = coordinate(s, c, value_pipe[STAGES-1][8*s +: 8]);
      end
    end
  end

endmodule
