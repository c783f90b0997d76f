// Ray lane testbench
module ray_lane_tb;

  localparam int TRIANGLES = 300;
  localparam int LATENCY = 7;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Coefficient unit feeding one lane
  logic [1:0]  edge_code;
  logic        in_valid;
  logic [1:0]  in_axis;
  logic [80:0] in_vertices;
  logic [56:0] in_normal;

  logic        coef_valid;
  logic [9:0]  alpha1, beta1, alpha2, beta2;
  logic [18:0] depth_u, depth_v;
  logic [19:0] gamma1, gamma2;
  logic [21:0] depth_base;
  logic [17:0] divisor;
  logic        nonzero;
  logic [1:0]  coef_axis;

  ray_coefficients #(
    .TAG_WIDTH (2)
  ) u_coefficients (
    .clk            (clk),
    .rst            (rst),
    .advance        (1'b1),
    .edge_code      (edge_code),
    .in_valid       (in_valid),
    .in_axis        (in_axis),
    .in_vertices    (in_vertices),
    .in_normal      (in_normal),
    .in_tag         (in_axis),
    .out_valid      (coef_valid),
    .out_alpha1     (alpha1),
    .out_beta1      (beta1),
    .out_alpha2     (alpha2),
    .out_beta2      (beta2),
    .out_depth_u    (depth_u),
    .out_depth_v    (depth_v),
    .out_gamma1     (gamma1),
    .out_gamma2     (gamma2),
    .out_depth_base (depth_base),
    .out_divisor    (divisor),
    .out_nonzero    (nonzero),
    .out_tag        (coef_axis)
  );

  // Captured sets, one per axis
  logic [9:0]  set_alpha1 [3], set_beta1 [3], set_alpha2 [3], set_beta2 [3];
  logic [18:0] set_depth_u [3], set_depth_v [3];
  logic [19:0] set_gamma1 [3], set_gamma2 [3];
  logic [21:0] set_depth_base [3];
  logic [17:0] set_divisor [3];
  logic        set_nonzero [3];

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      set_alpha1[coef_axis]     <= alpha1;
      set_beta1[coef_axis]      <= beta1;
      set_alpha2[coef_axis]     <= alpha2;
      set_beta2[coef_axis]      <= beta2;
      set_depth_u[coef_axis]    <= depth_u;
      set_depth_v[coef_axis]    <= depth_v;
      set_gamma1[coef_axis]     <= gamma1;
      set_gamma2[coef_axis]     <= gamma2;
      set_depth_base[coef_axis] <= depth_base;
      set_divisor[coef_axis]    <= divisor;
      set_nonzero[coef_axis]    <= nonzero;
    end
  end

  // Lane under test, with the ray's own set in slot next_axis
  logic [3:0]       ray_u, ray_v;
  logic             next_axis;
  logic [1:0]       own_axis, other_axis;
  logic [1:0][9:0]  lane_alpha1, lane_beta1, lane_alpha2, lane_beta2;
  logic [1:0][18:0] lane_depth_u, lane_depth_v;
  logic [1:0][19:0] lane_gamma1, lane_gamma2;
  logic [1:0][21:0] lane_depth_base;
  logic [1:0][17:0] lane_divisor;
  logic [1:0]       lane_nonzero;
  logic             hit;
  logic [3:0]       depth;

  // Delay the slot choice to match the steps that read each field
  logic [1:0] own_delay [3];
  logic [1:0] other_delay [3];
  logic       next_delay [3];

  always_ff @(posedge clk) begin
    own_delay[0]   <= own_axis;
    other_delay[0] <= other_axis;
    next_delay[0]  <= next_axis;
    for (int d = 1; d < 3; d++) begin
      own_delay[d]   <= own_delay[d-1];
      other_delay[d] <= other_delay[d-1];
      next_delay[d]  <= next_delay[d-1];
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      automatic int a1 = (slot == int'(next_axis)) ? int'(own_axis) : int'(other_axis);
      automatic int a2 = (slot == int'(next_delay[1])) ? int'(own_delay[1]) : int'(other_delay[1]);
      automatic int a3 = (slot == int'(next_delay[2])) ? int'(own_delay[2]) : int'(other_delay[2]);
      lane_alpha1[slot]     = set_alpha1[a1];
      lane_beta1[slot]      = set_beta1[a1];
      lane_alpha2[slot]     = set_alpha2[a1];
      lane_beta2[slot]      = set_beta2[a1];
      lane_depth_u[slot]    = set_depth_u[a1];
      lane_depth_v[slot]    = set_depth_v[a1];
      lane_gamma1[slot]     = set_gamma1[a2];
      lane_gamma2[slot]     = set_gamma2[a2];
      lane_depth_base[slot] = set_depth_base[a2];
      lane_divisor[slot]    = set_divisor[a3];
      lane_nonzero[slot]    = set_nonzero[a3];
    end
  end

  ray_lane u_lane (
    .clk        (clk),
    .edge_code  (edge_code),
    .ray_u      (ray_u),
    .ray_v      (ray_v),
    .next_axis  (next_axis),
    .alpha1     (lane_alpha1),
    .beta1      (lane_beta1),
    .alpha2     (lane_alpha2),
    .beta2      (lane_beta2),
    .depth_u    (lane_depth_u),
    .depth_v    (lane_depth_v),
    .gamma1     (lane_gamma1),
    .gamma2     (lane_gamma2),
    .depth_base (lane_depth_base),
    .divisor    (lane_divisor),
    .nonzero    (lane_nonzero),
    .hit        (hit),
    .depth      (depth)
  );

  // Reference ray test, straight from the edge functions and depth sum
  int vertex [3][3];

  function automatic longint edge_value(int a_index, int b_index, int u, int v, longint qu, longint qv);
    return (vertex[b_index][u] - vertex[a_index][u]) * (qv - vertex[a_index][v])
         - (vertex[b_index][v] - vertex[a_index][v]) * (qu - vertex[a_index][u]);
  endfunction

  function automatic void reference(int a, int i, int j, int edge_size, output bit ref_hit, output int ref_k);
    automatic int u = (a + 1) % 3;
    automatic int v = (a + 2) % 3;
    automatic longint size = 256 / edge_size;
    automatic longint qu = size * i + size / 2;
    automatic longint qv = size * j + size / 2;
    automatic longint w0 = edge_value(1, 2, u, v, qu, qv);
    automatic longint w1 = edge_value(2, 0, u, v, qu, qv);
    automatic longint w2 = edge_value(0, 1, u, v, qu, qv);
    automatic longint area = w0 + w1 + w2;
    automatic longint n;
    ref_hit = 1'b0;
    ref_k = 0;
    if (area > 0 && w0 >= 0 && w1 >= 0 && w2 >= 0) ref_hit = 1'b1;
    if (area < 0 && w0 <= 0 && w1 <= 0 && w2 <= 0) ref_hit = 1'b1;
    if (ref_hit) begin
      n = (w0 < 0 ? -w0 : w0) * vertex[0][a] + (w1 < 0 ? -w1 : w1) * vertex[1][a]
        + (w2 < 0 ? -w2 : w2) * vertex[2][a];
      ref_k = int'(n / ((area < 0 ? -area : area) * size));
      if (ref_k > edge_size - 1) ref_k = edge_size - 1;
    end
  endfunction

  function automatic int random_coordinate();
    case ($urandom_range(3))
      0:       return 0;
      1:       return 256;
      default: return $urandom_range(256);
    endcase
  endfunction

  // Draw a triangle, some with corner values, repeated points, collinear points or a shared coordinate
  task automatic draw_triangle();
    automatic int mode = $urandom_range(9);
    for (int p = 0; p < 3; p++) begin
      for (int c = 0; c < 3; c++) begin
        vertex[p][c] = (mode < 3) ? random_coordinate() : $urandom_range(256);
      end
    end
    if (mode == 3) begin
      vertex[1] = vertex[0];
    end
    if (mode == 4) begin
      for (int c = 0; c < 3; c++) vertex[2][c] = (vertex[0][c] + vertex[1][c]) / 2;
    end
    if (mode == 5) begin
      automatic int c = $urandom_range(2);
      vertex[1][c] = vertex[0][c];
      vertex[2][c] = vertex[0][c];
    end
  endtask

  function automatic logic [18:0] normal_component(int a);
    automatic int u = (a + 1) % 3;
    automatic int v = (a + 2) % 3;
    return 19'((vertex[1][u] - vertex[0][u]) * (vertex[2][v] - vertex[0][v])
             - (vertex[1][v] - vertex[0][v]) * (vertex[2][u] - vertex[0][u]));
  endfunction

  // Expected results in flight
  bit expect_hit [LATENCY];
  int expect_k [LATENCY];
  bit expect_live [LATENCY];
  int checks = 0;
  int errors = 0;
  int hits = 0;

  task automatic step(input bit live, input bit ref_hit, input int ref_k);
    @(posedge clk);
    #0.5;
    for (int s = LATENCY - 1; s > 0; s--) begin
      expect_hit[s] = expect_hit[s-1];
      expect_k[s] = expect_k[s-1];
      expect_live[s] = expect_live[s-1];
    end
    expect_hit[0] = ref_hit;
    expect_k[0] = ref_k;
    expect_live[0] = live;
    if (expect_live[LATENCY-1]) begin
      checks++;
      if (hit !== expect_hit[LATENCY-1] || (hit && depth !== 4'(expect_k[LATENCY-1]))) begin
        errors++;
        if (errors < 10) $display("ray_lane_tb: mismatch hit %b depth %0d, expected %b %0d", hit, depth,
                                  expect_hit[LATENCY-1], expect_k[LATENCY-1]);
      end
      if (hit) hits++;
    end
  endtask

  initial begin
    automatic int edge_size;
    automatic bit ref_hit;
    automatic int ref_k;
    in_valid = 1'b0;
    in_axis = 2'd0;
    in_vertices = '0;
    in_normal = '0;
    ray_u = '0;
    ray_v = '0;
    next_axis = 1'b0;
    own_axis = 2'd0;
    other_axis = 2'd1;
    edge_code = 2'd0;
    for (int s = 0; s < LATENCY; s++) expect_live[s] = 1'b0;
    repeat (3) @(posedge clk);
    rst = 1'b0;

    for (int t = 0; t < TRIANGLES; t++) begin
      // Compute the three axis sets of a new triangle
      edge_code = 2'($urandom_range(2));
      edge_size = 4 << edge_code;
      draw_triangle();
      for (int p = 0; p < 3; p++) begin
        in_vertices[27*p +: 27] = {9'(vertex[p][2]), 9'(vertex[p][1]), 9'(vertex[p][0])};
      end
      for (int a = 0; a < 3; a++) in_normal[19*a +: 19] = normal_component(a);
      for (int a = 0; a < 3; a++) begin
        in_valid = 1'b1;
        in_axis = 2'(a);
        step(1'b0, 1'b0, 0);
      end
      in_valid = 1'b0;
      repeat (8) step(1'b0, 1'b0, 0);

      // Send every ray of the stream through the lane
      for (int a = 0; a < 3; a++) begin
        for (int j = 0; j < edge_size; j++) begin
          for (int i = 0; i < edge_size; i++) begin
            own_axis = 2'(a);
            other_axis = 2'((a + 1 + $urandom_range(1)) % 3);
            next_axis = 1'($urandom_range(1));
            ray_u = 4'(i << (2 - edge_code));
            ray_v = 4'(j << (2 - edge_code));
            reference(a, i, j, edge_size, ref_hit, ref_k);
            step(1'b1, ref_hit, ref_k);
          end
        end
      end
      repeat (LATENCY) step(1'b0, 1'b0, 0);
      if (t % 50 == 49) $display("ray_lane_tb: %0d triangles, %0d rays checked, %0d hits, %0d errors", t + 1, checks, hits, errors);
    end

    if (errors != 0 || hits == 0) begin
      $error("ray_lane_tb: FAIL, %0d of %0d rays wrong, %0d hits", errors, checks, hits);
    end else begin
      $display("ray_lane_tb: PASS, %0d rays, %0d hits", checks, hits);
    end
    $finish;
  end

endmodule
