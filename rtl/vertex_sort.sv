// Vertex sort by pseudo-angle
module vertex_sort (
  input  logic         clk,
  input  logic         rst,
  input  logic         asm_valid,
  input  logic [3:0]   asm_n,
  input  logic [11:0]  asm_present,
  input  logic [323:0] asm_vertex,
  input  logic [119:0] asm_angle,
  input  logic [26:0]  asm_centroid,
  input  logic [5:0]   asm_bx,
  input  logic [5:0]   asm_by,
  input  logic [9:0]   asm_bz,
  input  logic [15:0]  asm_stamp,
  output logic         sort_valid,
  output logic [3:0]   sort_n,
  output logic [323:0] sort_vertex,
  output logic [26:0]  sort_centroid,
  output logic [5:0]   sort_bx,
  output logic [5:0]   sort_by,
  output logic [9:0]   sort_bz,
  output logic [15:0]  sort_stamp
);

  localparam int STAGES = 3;

  // Side fields
  logic [STAGES-1:0] valid_pipe;
  logic [3:0]        count_pipe [STAGES];
  logic [26:0]       centroid_pipe [STAGES];
  logic [21:0]       position_pipe [STAGES];
  logic [15:0]       stamp_pipe [STAGES];
  logic [323:0]      vertex_pipe [STAGES-1];
  logic [11:0]       present_pipe [STAGES-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], asm_valid};
    end
  end

  always_ff @(posedge clk) begin
    count_pipe[0] <= asm_n;
    centroid_pipe[0] <= asm_centroid;
    position_pipe[0] <= {asm_bz, asm_by, asm_bx};
    stamp_pipe[0] <= asm_stamp;
    vertex_pipe[0] <= asm_vertex;
    present_pipe[0] <= asm_present;
    for (int stage = 1; stage < STAGES; stage++) begin
      count_pipe[stage] <= count_pipe[stage-1];
      centroid_pipe[stage] <= centroid_pipe[stage-1];
      position_pipe[stage] <= position_pipe[stage-1];
      stamp_pipe[stage] <= stamp_pipe[stage-1];
    end
    vertex_pipe[1] <= vertex_pipe[0];
    present_pipe[1] <= present_pipe[0];
  end

  // Mark the vertices that sort ahead of each one, the lower slot first on equal angles
  logic [11:0] before_1 [12];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 12; i++) begin
      for (int j = 0; j < 12; j++) begin
        if (j < i) begin
          before_1[i][j] <= asm_present[j] && asm_angle[10*j +: 10] <= asm_angle[10*i +: 10];
        end else if (j > i) begin
          before_1[i][j] <= asm_present[j] && asm_angle[10*j +: 10] < asm_angle[10*i +: 10];
        end else begin
          before_1[i][j] <= 1'b0;
        end
      end
    end
  end

  // Count the vertices ahead of each one
  logic [3:0] rank_2 [12];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 12; i++) begin
      logic [3:0] ahead;
      ahead = '0;
      for (int j = 0; j < 12; j++) begin
        ahead = ahead + {3'd0, before_1[i][j]};
      end
      rank_2[i] <= ahead;
    end
  end

  // Place each present vertex at its rank
  logic [323:0] sorted_3;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 12; k++) begin
      logic [26:0] picked;
      picked = '0;
      for (int i = 0; i < 12; i++) begin
        if (present_pipe[1][i] && rank_2[i] == 4'(k)) begin
          picked = picked | vertex_pipe[1][27*i +: 27];
        end
      end
      sorted_3[27*k +: 27] <= picked;
    end
  end

  // Outputs
  assign sort_valid = valid_pipe[STAGES-1];
  assign sort_n = count_pipe[STAGES-1];
  assign sort_vertex = sorted_3;
  assign sort_centroid = centroid_pipe[STAGES-1];
  assign sort_bx = position_pipe[STAGES-1][5:0];
  assign sort_by = position_pipe[STAGES-1][11:6];
  assign sort_bz = position_pipe[STAGES-1][21:12];
  assign sort_stamp = stamp_pipe[STAGES-1];

endmodule
