// Reference arithmetic for the geometry benches

// Give the coordinate of slot s along axis c
function automatic int ref_coordinate(int s, int c, logic [7:0] value);
  int axis;
  axis = s / 4;
  if (c == axis) return int'(value);
  if (c == (axis + 1) % 3) return (s % 2) * 256;
  return ((s / 2) % 2) * 256;
endfunction

// Compute the count, centroid and pseudo-angles of one block
function automatic void ref_assemble(input logic [11:0] present, input logic [95:0] value,
                                     input logic [7:0] residual, output int count,
                                     output int centroid[3], output int angle[12]);
  int total[3];
  int low[3];
  int high[3];
  int reciprocal;
  int dominant;
  int u;
  int v;

  count = 0;
  for (int c = 0; c < 3; c++) begin
    total[c] = 0;
    low[c] = 1000;
    high[c] = -1;
  end
  for (int s = 0; s < 12; s++) begin
    if (present[s]) begin
      count++;
      for (int c = 0; c < 3; c++) begin
        int x;
        x = ref_coordinate(s, c, value[8*s +: 8]);
        total[c] += x;
        if (x < low[c]) low[c] = x;
        if (x > high[c]) high[c] = x;
      end
    end
  end
  for (int s = 0; s < 12; s++) angle[s] = 0;
  centroid = '{0, 0, 0};
  if (count == 0) return;

  reciprocal = (65536 + count / 2) / count;
  for (int c = 0; c < 3; c++) begin
    centroid[c] = (total[c] * reciprocal + 32768) >>> 16;
    if (centroid[c] > 256) centroid[c] = 256;
  end

  dominant = 0;
  for (int c = 1; c < 3; c++) begin
    if (high[c] - low[c] < high[dominant] - low[dominant]) dominant = c;
  end
  centroid[dominant] += int'($signed(residual));
  if (centroid[dominant] < 0) centroid[dominant] = 0;
  if (centroid[dominant] > 256) centroid[dominant] = 256;

  u = (dominant + 1) % 3;
  v = (dominant + 2) % 3;
  for (int s = 0; s < 12; s++) begin
    int du;
    int dv;
    int sum;
    int quadrant;
    int t;
    du = ref_coordinate(s, u, value[8*s +: 8]) - centroid[u];
    dv = ref_coordinate(s, v, value[8*s +: 8]) - centroid[v];
    sum = (du < 0 ? -du : du) + (dv < 0 ? -dv : dv);
    if (du > 0 && dv >= 0) begin
      quadrant = 0;
      t = dv;
    end else if (du <= 0 && dv > 0) begin
      quadrant = 1;
      t = -du;
    end else if (du < 0 && dv <= 0) begin
      quadrant = 2;
      t = -dv;
    end else begin
      quadrant = 3;
      t = du;
    end
    angle[s] = (sum == 0) ? 0 : 256 * quadrant + (256 * t) / sum;
  end
endfunction

// Order the present slots by (angle, slot)
function automatic void ref_order(input logic [11:0] present, input int angle[12], output int order[12]);
  int count;
  count = 0;
  for (int s = 0; s < 12; s++) order[s] = 0;
  for (int s = 0; s < 12; s++) begin
    if (present[s]) begin
      int place;
      place = count;
      while (place > 0 && angle[order[place - 1]] > angle[s]) begin
        order[place] = order[place - 1];
        place--;
      end
      order[place] = s;
      count++;
    end
  end
endfunction

// Compute D of one triangle for ray axes x, y and z
function automatic void ref_cross(input int p0[3], input int p1[3], input int p2[3], output int d[3]);
  for (int a = 0; a < 3; a++) begin
    int u;
    int v;
    u = (a + 1) % 3;
    v = (a + 2) % 3;
    d[a] = (p1[u] - p0[u]) * (p2[v] - p0[v]) - (p1[v] - p0[v]) * (p2[u] - p0[u]);
  end
endfunction
