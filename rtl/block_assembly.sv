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

  localparam int STAGES = 8;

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
  logic [7:0]        residual_pipe [3];
  logic [3:0]        count_pipe [STAGES];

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
    for (int stage = 1; stage < STAGES; stage++) begin
      present_pipe[stage] <= present_pipe[stage-1];
      value_pipe[stage] <= value_pipe[stage-1];
      position_pipe[stage] <= position_pipe[stage-1];
      stamp_pipe[stage] <= stamp_pipe[stage-1];
      count_pipe[stage] <= count_pipe[stage-1];
    end
  end

  // Stage 1: count, sums and extremes per axis
  // Only the four slots on axis c carry an edge value along c. The others sit
  // at 0 or 256, so they enter the sums as a count of corners and the extremes
  // as two flags, which keeps the path from the gather inputs short.
  logic [3:0]  count_next;
  logic [11:0] sum_next [3];
  logic [8:0]  low_next [3];
  logic [8:0]  high_next [3];

  always_comb begin
    count_next = '0;
    for (int s = 0; s < 12; s++) begin
      count_next = count_next + {3'd0, gath_present[s]};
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
            corners = corners + {3'd0, gath_present[s]};
            any_full = any_full | gath_present[s];
          end else begin
            any_zero = any_zero | gath_present[s];
          end
        end
      end

      // Reduce the edge slots in a tree of pairs
      edge_sum = '0;
      for (int k = 0; k < 4; k++) begin
        edge_sum = edge_sum + (gath_present[4*c + k] ? {2'd0, gath_value[8*(4*c + k) +: 8]} : 10'd0);
      end
      for (int pair = 0; pair < 2; pair++) begin
        logic [7:0] first_low;
        logic [7:0] second_low;
        logic [7:0] first_high;
        logic [7:0] second_high;
        first_low = gath_present[4*c + 2*pair] ? gath_value[8*(4*c + 2*pair) +: 8] : 8'd255;
        second_low = gath_present[4*c + 2*pair + 1] ? gath_value[8*(4*c + 2*pair + 1) +: 8] : 8'd255;
        first_high = gath_present[4*c + 2*pair] ? gath_value[8*(4*c + 2*pair) +: 8] : 8'd0;
        second_high = gath_present[4*c + 2*pair + 1] ? gath_value[8*(4*c + 2*pair + 1) +: 8] : 8'd0;
        pair_low[pair] = (second_low < first_low) ? second_low : first_low;
        pair_high[pair] = (second_high > first_high) ? second_high : first_high;
      end
      edge_low = (pair_low[1] < pair_low[0]) ? pair_low[1] : pair_low[0];
      edge_high = (pair_high[1] > pair_high[0]) ? pair_high[1] : pair_high[0];
      any_edge = |gath_present[4*c +: 4];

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
    count_pipe[0] <= count_next;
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
  logic [8:0] mean_3 [3];
  logic [1:0] axis_3;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      logic [28:0] total;
      logic [12:0] rounded;
      total = {product_2[c][3], 12'd0} + {4'd0, product_2[c][2], 8'd0} + {8'd0, product_2[c][1], 4'd0}
              + {12'd0, product_2[c][0]} + 29'd32768;
      rounded = total[28:16];
      mean_3[c] <= (rounded > 13'd256) ? 9'd256 : rounded[8:0];
    end
    axis_3 <= axis_2;
  end

  // Stage 4: residual on the dominant axis, projection about the centroid
  logic [9:0]  shifted;
  logic [26:0] centroid_next;
  logic [8:0]  centroid_u;
  logic [8:0]  centroid_v;
  logic [8:0]  vertex_u [12];
  logic [8:0]  vertex_v [12];

  always_comb begin
    case (axis_3)
      2'd1: shifted = {1'b0, mean_3[1]};
      2'd2: shifted = {1'b0, mean_3[2]};
      default: shifted = {1'b0, mean_3[0]};
    endcase
    shifted = shifted + {{2{residual_pipe[2][7]}}, residual_pipe[2]};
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

    case (axis_3)
      2'd1: begin
        centroid_u = mean_3[2];
        centroid_v = mean_3[0];
      end
      2'd2: begin
        centroid_u = mean_3[0];
        centroid_v = mean_3[1];
      end
      default: begin
        centroid_u = mean_3[1];
        centroid_v = mean_3[2];
      end
    endcase

    for (int s = 0; s < 12; s++) begin
      case (axis_3)
        2'd1: begin
          vertex_u[s] = coordinate(s, 2, value_pipe[2][8*s +: 8]);
          vertex_v[s] = coordinate(s, 0, value_pipe[2][8*s +: 8]);
        end
        2'd2: begin
          vertex_u[s] = coordinate(s, 0, value_pipe[2][8*s +: 8]);
          vertex_v[s] = coordinate(s, 1, value_pipe[2][8*s +: 8]);
        end
        default: begin
          vertex_u[s] = coordinate(s, 1, value_pipe[2][8*s +: 8]);
          vertex_v[s] = coordinate(s, 2, value_pipe[2][8*s +: 8]);
        end
      endcase
    end
  end

  // Quadrant, numerator and divisor per vertex
  logic [1:0]  quadrant_4 [12];
  logic [8:0]  remainder_4 [12];
  logic [9:0]  divisor_4 [12];
  logic [26:0] centroid_4;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 12; s++) begin
      logic [9:0] ahead_u;
      logic [9:0] behind_u;
      logic [9:0] ahead_v;
      logic [9:0] behind_v;
      logic       positive_u;
      logic       negative_u;
      logic       positive_v;
      logic       negative_v;
      logic [8:0] magnitude_u;
      logic [8:0] magnitude_v;

      // Subtract both ways at once and keep the positive one
      ahead_u = {1'b0, vertex_u[s]} - {1'b0, centroid_u};
      behind_u = {1'b0, centroid_u} - {1'b0, vertex_u[s]};
      ahead_v = {1'b0, vertex_v[s]} - {1'b0, centroid_v};
      behind_v = {1'b0, centroid_v} - {1'b0, vertex_v[s]};
      positive_u = !ahead_u[9] && ahead_u != 10'd0;
      negative_u = ahead_u[9];
      positive_v = !ahead_v[9] && ahead_v != 10'd0;
      negative_v = ahead_v[9];
      magnitude_u = negative_u ? behind_u[8:0] : ahead_u[8:0];
      magnitude_v = negative_v ? behind_v[8:0] : ahead_v[8:0];

      divisor_4[s] <= {1'b0, magnitude_u} + {1'b0, magnitude_v};
      if (positive_u && !negative_v) begin
        quadrant_4[s] <= 2'd0;
        remainder_4[s] <= magnitude_v;
      end else if (!positive_u && positive_v) begin
        quadrant_4[s] <= 2'd1;
        remainder_4[s] <= magnitude_u;
      end else if (negative_u && !positive_v) begin
        quadrant_4[s] <= 2'd2;
        remainder_4[s] <= magnitude_v;
      end else begin
        quadrant_4[s] <= 2'd3;
        remainder_4[s] <= magnitude_u;
      end
    end
    centroid_4 <= centroid_next;
  end

  // Stages 5 to 8: two quotient bits each
  // The remainder stays below the divisor, at most 512, so it fits in 9 bits.
  function automatic logic [10:0] radix2_twice(input logic [8:0] remainder, input logic [9:0] divisor);
    logic [9:0]  shifted;
    logic [10:0] again;
    logic        high;
    logic        low;
    shifted = {remainder, 1'b0};
    high = shifted >= divisor;
    if (high) begin
      shifted = shifted - divisor;
    end
    again = {shifted, 1'b0};
    low = again >= {1'b0, divisor};
    if (low) begin
      again = again - {1'b0, divisor};
    end
    radix2_twice = {high, low, again[8:0]};
  endfunction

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

  logic [1:0]  quadrant_5 [12];
  logic [1:0]  quotient_5 [12];
  logic [8:0]  remainder_5 [12];
  logic [9:0]  divisor_5 [12];
  logic [10:0] triple_5 [12];
  logic [26:0] centroid_5;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 12; s++) begin
      logic [10:0] step;
      step = radix2_twice(remainder_4[s], divisor_4[s]);
      quotient_5[s] <= step[10:9];
      remainder_5[s] <= step[8:0];
      triple_5[s] <= {1'b0, divisor_4[s]} + {divisor_4[s], 1'b0};
    end
    quadrant_5 <= quadrant_4;
    divisor_5 <= divisor_4;
    centroid_5 <= centroid_4;
  end

  logic [1:0]  quadrant_6 [12];
  logic [3:0]  quotient_6 [12];
  logic [8:0]  remainder_6 [12];
  logic [9:0]  divisor_6 [12];
  logic [10:0] triple_6 [12];
  logic [26:0] centroid_6;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 12; s++) begin
      logic [10:0] step;
      step = radix4_step(remainder_5[s], divisor_5[s], triple_5[s]);
      quotient_6[s] <= {quotient_5[s], step[10:9]};
      remainder_6[s] <= step[8:0];
    end
    quadrant_6 <= quadrant_5;
    divisor_6 <= divisor_5;
    triple_6 <= triple_5;
    centroid_6 <= centroid_5;
  end

  logic [1:0]  quadrant_7 [12];
  logic [5:0]  quotient_7 [12];
  logic [8:0]  remainder_7 [12];
  logic [9:0]  divisor_7 [12];
  logic [10:0] triple_7 [12];
  logic [26:0] centroid_7;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 12; s++) begin
      logic [10:0] step;
      step = radix4_step(remainder_6[s], divisor_6[s], triple_6[s]);
      quotient_7[s] <= {quotient_6[s], step[10:9]};
      remainder_7[s] <= step[8:0];
    end
    quadrant_7 <= quadrant_6;
    divisor_7 <= divisor_6;
    triple_7 <= triple_6;
    centroid_7 <= centroid_6;
  end

  logic [119:0] angle_8;
  logic [26:0]  centroid_8;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 12; s++) begin
      logic [10:0] shifted;
      logic [1:0]  last;
      // Compare only, the last remainder is not needed
      shifted = {remainder_7[s], 2'b00};
      if (shifted >= triple_7[s]) begin
        last = 2'd3;
      end else if (shifted >= {divisor_7[s], 1'b0}) begin
        last = 2'd2;
      end else if (shifted >= {1'b0, divisor_7[s]}) begin
        last = 2'd1;
      end else begin
        last = 2'd0;
      end
      // A vertex on the centroid in projection takes angle 0
      if (divisor_7[s] == 10'd0) begin
        angle_8[10*s +: 10] <= '0;
      end else begin
        angle_8[10*s +: 10] <= {quadrant_7[s], quotient_7[s], last};
      end
    end
    centroid_8 <= centroid_7;
  end

  // Outputs
  assign asm_valid = valid_pipe[STAGES-1];
  assign asm_n = count_pipe[STAGES-1];
  assign asm_present = present_pipe[STAGES-1];
  assign asm_angle = angle_8;
  assign asm_centroid = centroid_8;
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
