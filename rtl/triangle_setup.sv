// Triangle setup
module triangle_setup (
  input  logic         clk,
  input  logic         rst,
  input  logic [15:0]  cycle_count,
  input  logic         sort_valid,
  input  logic [3:0]   sort_n,
  input  logic [323:0] sort_vertex,
  input  logic [26:0]  sort_centroid,
  input  logic [5:0]   sort_bx,
  input  logic [5:0]   sort_by,
  input  logic [9:0]   sort_bz,
  input  logic [15:0]  sort_stamp,
  output logic         credit_return,
  output logic         tw_valid,
  output logic         tw_first,
  output logic         tw_last,
  output logic [255:0] tw_data,
  input  logic         tw_ready,
  output logic         latency_valid,
  output logic [15:0]  latency
);

  localparam int DEPTH = 4;

  // Block queue
  logic [3:0]   queue_count [DEPTH];
  logic [323:0] queue_vertex [DEPTH];
  logic [26:0]  queue_centroid [DEPTH];
  logic [21:0]  queue_position [DEPTH];
  logic [15:0]  queue_stamp [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   occupancy;

  always_ff @(posedge clk) begin
    if (sort_valid) begin
      queue_count[write_pointer] <= sort_n;
      queue_vertex[write_pointer] <= sort_vertex;
      queue_centroid[write_pointer] <= sort_centroid;
      queue_position[write_pointer] <= {sort_bz, sort_by, sort_bx};
      queue_stamp[write_pointer] <= sort_stamp;
    end
  end

  // Credits bound the blocks in flight to the queue depth
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sort_valid && occupancy == 3'(DEPTH)));

  // Word issue from the queue head
  logic       advance;
  logic       issue;
  logic       pop;
  logic [3:0] index;
  logic [3:0] index_next;
  logic [3:0] head_count;
  logic       head_empty;
  logic       head_last;

  assign advance = !tw_valid || tw_ready;
  assign issue = advance && occupancy != 3'd0;
  assign head_count = queue_count[read_pointer];
  assign head_empty = head_count < 4'd3;
  assign index_next = (index + 4'd1 == head_count) ? 4'd0 : index + 4'd1;
  assign head_last = head_empty || index + 4'd1 == head_count;
  assign pop = issue && head_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      index <= '0;
      credit_return <= 1'b0;
    end else begin
      if (sort_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupancy <= occupancy + {2'd0, sort_valid} - {2'd0, pop};
      if (pop) begin
        index <= '0;
      end else if (issue) begin
        index <= index_next;
      end
      credit_return <= pop;
    end
  end

  // Stage 1: pick the triangle's corners
  logic        valid_1;
  logic [26:0] corner_1 [3];
  logic [21:0] position_1;
  logic [15:0] stamp_1;
  logic [2:0]  flags_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else if (advance) begin
      valid_1 <= issue;
    end
  end

  logic [323:0] head_vertex;
  logic [26:0]  head_first;
  logic [26:0]  head_second;

  always_comb begin
    head_vertex = queue_vertex[read_pointer];
    head_first = '0;
    head_second = '0;
    for (int k = 0; k < 12; k++) begin
      if (index == 4'(k)) begin
        head_first = head_vertex[27*k +: 27];
      end
      if (index_next == 4'(k)) begin
        head_second = head_vertex[27*k +: 27];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      // Clear the corners of an empty block so that its word carries zero D
      if (head_empty) begin
        corner_1[0] <= '0;
        corner_1[1] <= '0;
        corner_1[2] <= '0;
      end else begin
        corner_1[0] <= queue_centroid[read_pointer];
        corner_1[1] <= head_first;
        corner_1[2] <= head_second;
      end
      position_1 <= queue_position[read_pointer];
      stamp_1 <= queue_stamp[read_pointer];
      flags_1 <= {head_empty, head_last, index == 4'd0};
    end
  end

  // Stage 2: edge vectors from the centroid, as sign and magnitude
  logic        valid_2;
  logic [26:0] corner_2 [3];
  logic [21:0] position_2;
  logic [15:0] stamp_2;
  logic [2:0]  flags_2;
  logic [8:0]  edge_1_size [3];
  logic [8:0]  edge_2_size [3];
  logic [2:0]  edge_1_sign;
  logic [2:0]  edge_2_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else if (advance) begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < 3; c++) begin
        logic [8:0] origin;
        logic [8:0] first;
        logic [8:0] second;
        origin = corner_1[0][9*c +: 9];
        first = corner_1[1][9*c +: 9];
        second = corner_1[2][9*c +: 9];
        edge_1_sign[c] <= first < origin;
        edge_1_size[c] <= (first < origin) ? origin - first : first - origin;
        edge_2_sign[c] <= second < origin;
        edge_2_size[c] <= (second < origin) ? origin - second : second - origin;
      end
      corner_2 <= corner_1;
      position_2 <= position_1;
      stamp_2 <= stamp_1;
      flags_2 <= flags_1;
    end
  end

  // Stage 3: partial cross products for the three ray axes
  // Each 9 x 9 product is split at bit 5 of the second edge and summed in the
  // next stage, to keep the multiplier short.
  logic        valid_3;
  logic [26:0] corner_3 [3];
  logic [21:0] position_3;
  logic [15:0] stamp_3;
  logic [2:0]  flags_3;
  logic [12:0] upper_uv_3 [3];
  logic [13:0] lower_uv_3 [3];
  logic [12:0] upper_vu_3 [3];
  logic [13:0] lower_vu_3 [3];
  logic [2:0]  negative_uv_3;
  logic [2:0]  negative_vu_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else if (advance) begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int a = 0; a < 3; a++) begin
        upper_uv_3[a] <= edge_1_size[(a + 1) % 3] * edge_2_size[(a + 2) % 3][8:5];
        lower_uv_3[a] <= edge_1_size[(a + 1) % 3] * edge_2_size[(a + 2) % 3][4:0];
        upper_vu_3[a] <= edge_1_size[(a + 2) % 3] * edge_2_size[(a + 1) % 3][8:5];
        lower_vu_3[a] <= edge_1_size[(a + 2) % 3] * edge_2_size[(a + 1) % 3][4:0];
        negative_uv_3[a] <= edge_1_sign[(a + 1) % 3] ^ edge_2_sign[(a + 2) % 3];
        negative_vu_3[a] <= edge_1_sign[(a + 2) % 3] ^ edge_2_sign[(a + 1) % 3];
      end
      corner_3 <= corner_2;
      position_3 <= position_2;
      stamp_3 <= stamp_2;
      flags_3 <= flags_2;
    end
  end

  // Stage 4: whole products
  logic        valid_4;
  logic [26:0] corner_4 [3];
  logic [21:0] position_4;
  logic [15:0] stamp_4;
  logic [2:0]  flags_4;
  logic [17:0] product_uv_4 [3];
  logic [17:0] product_vu_4 [3];
  logic [2:0]  negative_uv_4;
  logic [2:0]  negative_vu_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_4 <= 1'b0;
    end else if (advance) begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int a = 0; a < 3; a++) begin
        product_uv_4[a] <= {upper_uv_3[a], 5'd0} + {4'd0, lower_uv_3[a]};
        product_vu_4[a] <= {upper_vu_3[a], 5'd0} + {4'd0, lower_vu_3[a]};
      end
      negative_uv_4 <= negative_uv_3;
      negative_vu_4 <= negative_vu_3;
      corner_4 <= corner_3;
      position_4 <= position_3;
      stamp_4 <= stamp_3;
      flags_4 <= flags_3;
    end
  end

  // Stage 5: the triangle word
  logic [162:0] word_5;
  logic [15:0]  stamp_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      tw_valid <= 1'b0;
    end else if (advance) begin
      tw_valid <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      word_5[26:0] <= corner_4[0];
      word_5[53:27] <= corner_4[1];
      word_5[80:54] <= corner_4[2];
      word_5[102:81] <= position_4;
      word_5[105:103] <= flags_4;
      for (int a = 0; a < 3; a++) begin
        logic [18:0] term_uv;
        logic [18:0] term_vu;
        term_uv = negative_uv_4[a] ? -{1'b0, product_uv_4[a]} : {1'b0, product_uv_4[a]};
        term_vu = negative_vu_4[a] ? -{1'b0, product_vu_4[a]} : {1'b0, product_vu_4[a]};
        word_5[106 + 19*a +: 19] <= term_uv - term_vu;
      end
      stamp_5 <= stamp_4;
    end
  end

  assign tw_data = {93'd0, word_5};
  assign tw_first = word_5[103];
  assign tw_last = word_5[104];

  // Latency of the block whose last triangle is written now
  always_ff @(posedge clk) begin
    if (rst) begin
      latency_valid <= 1'b0;
    end else begin
      latency_valid <= tw_valid && tw_ready && tw_last && !word_5[105];
    end
  end

  always_ff @(posedge clk) begin
    if (tw_valid && tw_ready && tw_last) begin
      latency <= cycle_count - stamp_5;
    end
  end

endmodule
