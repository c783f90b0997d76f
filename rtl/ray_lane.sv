// Ray test lane
module ray_lane (
  input  logic             clk,
  input  logic [1:0]       edge_code,

  // Ray of this lane and both axis sets, in the issue cycle
  input  logic [3:0]       ray_u,
  input  logic [3:0]       ray_v,
  input  logic             next_axis,
  input  logic [1:0][9:0]  alpha1,
  input  logic [1:0][9:0]  beta1,
  input  logic [1:0][9:0]  alpha2,
  input  logic [1:0][9:0]  beta2,
  input  logic [1:0][18:0] depth_u,
  input  logic [1:0][18:0] depth_v,

  // Offsets two cycles after issue, divisor three cycles after
  input  logic [1:0][19:0] gamma1,
  input  logic [1:0][19:0] gamma2,
  input  logic [1:0][21:0] depth_base,
  input  logic [1:0][17:0] divisor,
  input  logic [1:0]       nonzero,

  output logic             hit,
  output logic [3:0]       depth
);

  // Stage 0: take the set of the lane's axis
  logic signed [9:0]  lane_alpha1, lane_beta1, lane_alpha2, lane_beta2;
  logic signed [18:0] lane_depth_u, lane_depth_v;
  logic [3:0]         column_u, column_v;
  logic               select0;

  always_ff @(posedge clk) begin
    lane_alpha1  <= $signed(alpha1[next_axis]);
    lane_beta1   <= $signed(beta1[next_axis]);
    lane_alpha2  <= $signed(alpha2[next_axis]);
    lane_beta2   <= $signed(beta2[next_axis]);
    lane_depth_u <= $signed(depth_u[next_axis]);
    lane_depth_v <= $signed(depth_v[next_axis]);
    column_u     <= ray_u;
    column_v     <= ray_v;
    select0      <= next_axis;
  end

  // Stage 1: products with the low and high halves of the column indices. Each half product needs a
  // single carry chain, which keeps the wide fan-out of the column registers off a long path.
  logic signed [2:0]  low_u, high_u, low_v, high_v;
  logic signed [10:0] alpha1_low, alpha1_high, beta1_low, beta1_high;
  logic signed [10:0] alpha2_low, alpha2_high, beta2_low, beta2_high;
  logic signed [20:0] depth_u_low, depth_v_low;
  logic signed [19:0] depth_u_high, depth_v_high;
  logic               select1;

  assign low_u  = $signed({1'b0, column_u[1:0]});
  assign high_u = $signed({1'b0, column_u[3:2]});
  assign low_v  = $signed({1'b0, column_v[1:0]});
  assign high_v = $signed({1'b0, column_v[3:2]});

  always_ff @(posedge clk) begin
    alpha1_low   <= lane_alpha1 * low_u;
    alpha1_high  <= lane_alpha1 * high_u;
    beta1_low    <= lane_beta1 * low_v;
    beta1_high   <= lane_beta1 * high_v;
    alpha2_low   <= lane_alpha2 * low_u;
    alpha2_high  <= lane_alpha2 * high_u;
    beta2_low    <= lane_beta2 * low_v;
    beta2_high   <= lane_beta2 * high_v;
    depth_u_low  <= lane_depth_u * low_u;
    depth_u_high <= lane_depth_u * high_u;
    depth_v_low  <= lane_depth_v * low_v;
    depth_v_high <= lane_depth_v * high_v;
    select1      <= select0;
  end

  // Stage 2: edge functions and scaled depth. The depth terms wrap at 22 bits, which is safe because
  // only hits use them and a hit's scaled depth lies in 0 to 16 times |D|.
  logic signed [19:0] slope1;
  logic signed [19:0] slope2;
  logic signed [21:0] depth_slope;
  logic signed [19:0] edge1;
  logic signed [19:0] edge2;
  logic [21:0]        depth_sum;
  logic               select2;

  assign slope1      = alpha1_low + beta1_low + ((alpha1_high + beta1_high) <<< 2);
  assign slope2      = alpha2_low + beta2_low + ((alpha2_high + beta2_high) <<< 2);
  assign depth_slope = depth_u_low + depth_v_low + ((depth_u_high + depth_v_high) <<< 2);

  always_ff @(posedge clk) begin
    edge1     <= (slope1 <<< 4) + $signed(gamma1[select1]);
    edge2     <= (slope2 <<< 4) + $signed(gamma2[select1]);
    depth_sum <= depth_slope + depth_base[select1];
    select2   <= select1;
  end

  // Stage 3: inside test, saturation and quotient bit 3. Every set arrives with the sign of D folded
  // in, so a hit needs all three edge functions at zero or above.
  logic signed [19:0] edge0;
  logic [17:0]        divisor_lane;
  logic [22:0]        difference3;
  logic               hit3;
  logic               saturate3;
  logic               quotient3;
  logic [20:0]        remainder3;
  logic [17:0]        divisor3;

  assign divisor_lane = divisor[select2];
  assign edge0        = $signed({2'b00, divisor_lane}) - edge1 - edge2;
  assign difference3  = {1'b0, depth_sum} - {2'b00, divisor_lane, 3'b000};

  always_ff @(posedge clk) begin
    hit3        <= nonzero[select2] & ~edge0[19] & ~edge1[19] & ~edge2[19];
    saturate3   <= depth_sum >= {divisor_lane, 4'b0000};
    quotient3   <= ~difference3[22];
    remainder3  <= difference3[22] ? depth_sum[20:0] : difference3[20:0];
    divisor3    <= divisor_lane;
  end

  // Stage 4: quotient bit 2
  logic [20:0] difference4;
  logic        hit4;
  logic        saturate4;
  logic [1:0]  quotient4;
  logic [19:0] remainder4;
  logic [17:0] divisor4;

  assign difference4 = remainder3 - {1'b0, divisor3, 2'b00};

  always_ff @(posedge clk) begin
    hit4         <= hit3;
    saturate4    <= saturate3;
    quotient4    <= {quotient3, ~difference4[20]};
    remainder4   <= difference4[20] ? remainder3[19:0] : difference4[19:0];
    divisor4     <= divisor3;
  end

  // Stage 5: quotient bit 1
  logic [19:0] difference5;
  logic        hit5;
  logic        saturate5;
  logic [2:0]  quotient5;
  logic [18:0] remainder5;
  logic [17:0] divisor5;

  assign difference5 = remainder4 - {1'b0, divisor4, 1'b0};

  always_ff @(posedge clk) begin
    hit5         <= hit4;
    saturate5    <= saturate4;
    quotient5    <= {quotient4, ~difference5[19]};
    remainder5   <= difference5[19] ? remainder4[18:0] : difference5[18:0];
    divisor5     <= divisor4;
  end

  // Stage 6: last quotient bit and voxel index along the axis
  logic [3:0] quotient;

  assign quotient = {quotient5, remainder5 >= {1'b0, divisor5}};

  always_ff @(posedge clk) begin
    hit <= hit5;
    case (edge_code)
      2'd0:    depth <= saturate5 ? 4'd3 : {2'b00, quotient[3:2]};
      2'd1:    depth <= saturate5 ? 4'd7 : {1'b0, quotient[3:1]};
      default: depth <= saturate5 ? 4'd15 : quotient;
    endcase
  end

endmodule
