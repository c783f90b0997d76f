// Ray coefficient unit
module ray_coefficients #(
  parameter int TAG_WIDTH = 27
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 advance,
  input  logic [1:0]           edge_code,

  input  logic                 in_valid,
  input  logic [1:0]           in_axis,
  input  logic [80:0]          in_vertices,
  input  logic [56:0]          in_normal,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [9:0]           out_alpha1,
  output logic [9:0]           out_beta1,
  output logic [9:0]           out_alpha2,
  output logic [9:0]           out_beta2,
  output logic [18:0]          out_depth_u,
  output logic [18:0]          out_depth_v,
  output logic [19:0]          out_gamma1,
  output logic [19:0]          out_gamma2,
  output logic [21:0]          out_depth_base,
  output logic [17:0]          out_divisor,
  output logic                 out_nonzero,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Pick the axis frame
  logic signed [9:0]  p0_u, p0_v, p1_u, p1_v, p2_u, p2_v;
  logic [8:0]         p0_a;
  logic signed [18:0] normal_a, normal_u, normal_v;

  always_comb begin
    case (in_axis)
      2'd1: begin
        p0_a     = in_vertices[17:9];
        p0_u     = $signed({1'b0, in_vertices[26:18]});
        p0_v     = $signed({1'b0, in_vertices[8:0]});
        p1_u     = $signed({1'b0, in_vertices[53:45]});
        p1_v     = $signed({1'b0, in_vertices[35:27]});
        p2_u     = $signed({1'b0, in_vertices[80:72]});
        p2_v     = $signed({1'b0, in_vertices[62:54]});
        normal_a = $signed(in_normal[37:19]);
        normal_u = $signed(in_normal[56:38]);
        normal_v = $signed(in_normal[18:0]);
      end
      2'd2: begin
        p0_a     = in_vertices[26:18];
        p0_u     = $signed({1'b0, in_vertices[8:0]});
        p0_v     = $signed({1'b0, in_vertices[17:9]});
        p1_u     = $signed({1'b0, in_vertices[35:27]});
        p1_v     = $signed({1'b0, in_vertices[44:36]});
        p2_u     = $signed({1'b0, in_vertices[62:54]});
        p2_v     = $signed({1'b0, in_vertices[71:63]});
        normal_a = $signed(in_normal[56:38]);
        normal_u = $signed(in_normal[18:0]);
        normal_v = $signed(in_normal[37:19]);
      end
      default: begin
        p0_a     = in_vertices[8:0];
        p0_u     = $signed({1'b0, in_vertices[17:9]});
        p0_v     = $signed({1'b0, in_vertices[26:18]});
        p1_u     = $signed({1'b0, in_vertices[44:36]});
        p1_v     = $signed({1'b0, in_vertices[53:45]});
        p2_u     = $signed({1'b0, in_vertices[71:63]});
        p2_v     = $signed({1'b0, in_vertices[80:72]});
        normal_a = $signed(in_normal[18:0]);
        normal_u = $signed(in_normal[37:19]);
        normal_v = $signed(in_normal[56:38]);
      end
    endcase
  end

  // Offset of the first ray centre from the block corner
  logic signed [9:0] half_step;

  always_comb begin
    case (edge_code)
      2'd0:    half_step = 10'sd32;
      2'd1:    half_step = 10'sd16;
      default: half_step = 10'sd8;
    endcase
  end

  // Stage 1: slopes with the sign of D folded in, corner offsets and depth slopes. With the sign folded,
  // gamma1 = beta1*hv2 + alpha1*hu2 and the depth base is |D|*P0.a + depth_u*hu0 + depth_v*hv0.
  logic                 negative;
  logic                 valid1;
  logic signed [9:0]    alpha1, beta1, alpha2, beta2;
  logic signed [9:0]    hu0, hv0, hu2, hv2;
  logic [8:0]           height0;
  logic [17:0]          divisor1;
  logic signed [18:0]   depth_u1, depth_v1;
  logic                 nonzero1;
  logic [TAG_WIDTH-1:0] tag1;

  assign negative = normal_a[18];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else if (advance) begin
      valid1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      alpha1   <= negative ? p0_v - p2_v : p2_v - p0_v;
      beta1    <= negative ? p2_u - p0_u : p0_u - p2_u;
      alpha2   <= negative ? p1_v - p0_v : p0_v - p1_v;
      beta2    <= negative ? p0_u - p1_u : p1_u - p0_u;
      hu0      <= half_step - p0_u;
      hv0      <= half_step - p0_v;
      hu2      <= half_step - p2_u;
      hv2      <= half_step - p2_v;
      height0  <= p0_a;
      divisor1 <= negative ? 18'(-normal_a) : 18'(normal_a);
      depth_u1 <= negative ? normal_u : -normal_u;
      depth_v1 <= negative ? normal_v : -normal_v;
      nonzero1 <= normal_a != 19'sd0;
      tag1     <= in_tag;
    end
  end

  // Stage 2: edge products, and the depth products split on the halves of the second factor
  logic                 valid2;
  logic signed [16:0]   gamma1_left, gamma1_right, gamma2_left, gamma2_right;
  logic [21:0]          height_low;
  logic [20:0]          height_high;
  logic signed [22:0]   offset_u_low, offset_v_low;
  logic signed [20:0]   offset_u_high, offset_v_high;
  logic signed [9:0]    alpha1_2, beta1_2, alpha2_2, beta2_2;
  logic [18:0]          depth_u2, depth_v2;
  logic [17:0]          divisor2;
  logic                 nonzero2;
  logic [TAG_WIDTH-1:0] tag2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else if (advance) begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      gamma1_left   <= beta1 * hv2;
      gamma1_right  <= alpha1 * hu2;
      gamma2_left   <= beta2 * hv0;
      gamma2_right  <= alpha2 * hu0;
      height_low    <= divisor1 * height0[4:0];
      height_high   <= divisor1 * height0[8:5];
      offset_u_low  <= depth_u1 * $signed({1'b0, hu0[4:0]});
      offset_u_high <= depth_u1 * $signed(hu0[9:5]);
      offset_v_low  <= depth_v1 * $signed({1'b0, hv0[4:0]});
      offset_v_high <= depth_v1 * $signed(hv0[9:5]);
      alpha1_2      <= alpha1;
      beta1_2       <= beta1;
      alpha2_2      <= alpha2;
      beta2_2       <= beta2;
      depth_u2      <= depth_u1;
      depth_v2      <= depth_v1;
      divisor2      <= divisor1;
      nonzero2      <= nonzero1;
      tag2          <= tag1;
    end
  end

  // Stage 3: edge offsets and the depth base, which wraps at 26 bits before the shift
  logic [25:0] base_sum;

  assign base_sum = 26'(height_low) + (26'(height_high) << 5)
                  + 26'(offset_u_low) + (26'(offset_u_high) << 5)
                  + 26'(offset_v_low) + (26'(offset_v_high) << 5);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_gamma1     <= 20'(gamma1_left) + 20'(gamma1_right);
      out_gamma2     <= 20'(gamma2_left) + 20'(gamma2_right);
      out_depth_base <= base_sum[25:4];
      out_alpha1     <= alpha1_2;
      out_beta1      <= beta1_2;
      out_alpha2     <= alpha2_2;
      out_beta2      <= beta2_2;
      out_depth_u    <= depth_u2;
      out_depth_v    <= depth_v2;
      out_divisor    <= divisor2;
      out_nonzero    <= nonzero2;
      out_tag        <= tag2;
    end
  end

endmodule
