// Ray array testbench
module ray_array_tb #(
  parameter int LANES = 16
);

  localparam int LANE_PIPE = 12;
  localparam int MAX_BLOCKS = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_enable = 1'b0;

  always #1 clk = ~clk;

  logic [1:0]          edge_code;
  logic                tr_available;
  logic                tr_take;
  logic [255:0]        tr_data;
  logic                tr_data_valid;
  logic [1:0]          half_free;
  logic [1:0]          half_claim;
  logic                merge_stall;
  logic                out_valid;
  logic [LANES-1:0]    out_hit;
  logic [12*LANES-1:0] out_voxel;
  logic                out_half;
  logic                out_block_end;
  logic [5:0]          out_bx;
  logic [5:0]          out_by;
  logic [9:0]          out_bz;

  ray_array #(
    .LANES (LANES)
  ) u_array (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .edge_code     (edge_code),
    .tr_available  (tr_available),
    .tr_take       (tr_take),
    .tr_data       (tr_data),
    .tr_data_valid (tr_data_valid),
    .half_free     (half_free),
    .half_claim    (half_claim),
    .merge_stall   (merge_stall),
    .out_valid     (out_valid),
    .out_hit       (out_hit),
    .out_voxel     (out_voxel),
    .out_half      (out_half),
    .out_block_end (out_block_end),
    .out_bx        (out_bx),
    .out_by        (out_by),
    .out_bz        (out_bz)
  );

  // Settings of the running phase
  bit random_mode;
  int source_gaps;
  int release_delay_max;

  // Triangle buffer read side
  logic [255:0] words [$];
  int           word_read;
  bit           source_open;

  assign tr_available = source_open && word_read < words.size();

  always @(posedge clk) begin
    source_open <= !random_mode || $urandom_range(7) >= source_gaps;
    tr_data_valid <= tr_take;
    tr_data <= 'x;
    if (tr_take) begin
      tr_data <= words[word_read];
      word_read <= word_read + 1;
    end
  end

  // Stall from the hit merge, and the count of tiles that follow its rise
  int stall_tiles;
  int errors;

  always @(posedge clk) begin
    if (random_mode && $urandom_range(15) == 0) begin
      merge_stall <= !merge_stall;
    end else if (!random_mode) begin
      merge_stall <= 1'b0;
    end
    if (!merge_stall) begin
      stall_tiles <= 0;
    end else if (out_valid) begin
      stall_tiles <= stall_tiles + 1;
      if (stall_tiles + 1 > LANE_PIPE) begin
        errors++;
        $display("ray_array_tb: %0d tiles after merge_stall rose", stall_tiles + 1);
      end
    end
  end

  // Point scan stand-in, which frees a half some time after its block ends
  int         release_timer [2];
  logic [1:0] half_free_before;
  int         claims;
  logic       expected_claim_half;

  always @(posedge clk) begin
    automatic logic [1:0] free_next = half_free;
    half_free_before <= half_free;
    if (rst) begin
      half_free <= 2'b11;
      release_timer[0] <= -1;
      release_timer[1] <= -1;
      claims <= 0;
      expected_claim_half <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (release_timer[h] == 0) free_next[h] = 1'b1;
        if (release_timer[h] >= 0) release_timer[h] <= release_timer[h] - 1;
      end
      if (out_valid && out_block_end) begin
        release_timer[out_half] <= $urandom_range(release_delay_max);
      end
      if (half_claim != 2'b00) begin
        claims <= claims + 1;
        expected_claim_half <= !expected_claim_half;
        if (half_claim != (expected_claim_half ? 2'b10 : 2'b01) || !half_free_before[expected_claim_half]) begin
          errors++;
          $display("ray_array_tb: bad claim %b, expected half %0d, free before %b", half_claim,
                   expected_claim_half, half_free_before);
        end
        free_next = free_next & ~half_claim;
      end
      half_free <= free_next;
    end
  end

  // Reference ray test over one triangle
  int vertex [3][3];
  bit expected_voxel [MAX_BLOCKS][4096];
  int expected_tiles [MAX_BLOCKS];
  logic [21:0] expected_position [MAX_BLOCKS];
  int blocks_made;

  function automatic longint edge_value(int a_index, int b_index, int u, int v, longint qu, longint qv);
    return (vertex[b_index][u] - vertex[a_index][u]) * (qv - vertex[a_index][v])
         - (vertex[b_index][v] - vertex[a_index][v]) * (qu - vertex[a_index][u]);
  endfunction

  task automatic mark_hits(int block, int edge_size);
    automatic longint size = 256 / edge_size;
    for (int a = 0; a < 3; a++) begin
      for (int j = 0; j < edge_size; j++) begin
        for (int i = 0; i < edge_size; i++) begin
          automatic int u = (a + 1) % 3;
          automatic int v = (a + 2) % 3;
          automatic longint qu = size * i + size / 2;
          automatic longint qv = size * j + size / 2;
          automatic longint w0 = edge_value(1, 2, u, v, qu, qv);
          automatic longint w1 = edge_value(2, 0, u, v, qu, qv);
          automatic longint w2 = edge_value(0, 1, u, v, qu, qv);
          automatic longint area = w0 + w1 + w2;
          automatic bit covered = (area > 0 && w0 >= 0 && w1 >= 0 && w2 >= 0)
                              || (area < 0 && w0 <= 0 && w1 <= 0 && w2 <= 0);
          if (covered) begin
            automatic longint n = (w0 < 0 ? -w0 : w0) * vertex[0][a] + (w1 < 0 ? -w1 : w1) * vertex[1][a]
                                + (w2 < 0 ? -w2 : w2) * vertex[2][a];
            automatic int k = int'(n / ((area < 0 ? -area : area) * size));
            automatic int voxel [3];
            if (k > edge_size - 1) k = edge_size - 1;
            voxel[a] = k;
            voxel[u] = i;
            voxel[v] = j;
            expected_voxel[block][voxel[2] * 256 + voxel[1] * 16 + voxel[0]] = 1'b1;
          end
        end
      end
    end
  endtask

  function automatic logic [18:0] normal_component(int a);
    automatic int u = (a + 1) % 3;
    automatic int v = (a + 2) % 3;
    return 19'((vertex[1][u] - vertex[0][u]) * (vertex[2][v] - vertex[0][v])
             - (vertex[1][v] - vertex[0][v]) * (vertex[2][u] - vertex[0][u]));
  endfunction

  // Queue one block of triangle words and its expected voxels
  task automatic make_block(int triangles, int edge_size);
    automatic int block = blocks_made;
    automatic logic [21:0] position = {10'($urandom_range(1023)), 6'($urandom_range(63)), 6'($urandom_range(63))};
    for (int b = 0; b < 4096; b++) expected_voxel[block][b] = 1'b0;
    expected_position[block] = position;
    expected_tiles[block] = (triangles == 0) ? 1 : triangles * 3 * edge_size * edge_size / LANES;
    if (triangles == 0) begin
      words.push_back({150'b0, 3'b111, position, 81'b0});
    end
    for (int t = 0; t < triangles; t++) begin
      automatic logic [255:0] word = '0;
      automatic int mode = $urandom_range(7);
      for (int p = 0; p < 3; p++) begin
        for (int c = 0; c < 3; c++) vertex[p][c] = $urandom_range(256);
      end
      if (mode == 0) vertex[2] = vertex[1];
      if (mode == 1) begin
        automatic int c = $urandom_range(2);
        vertex[1][c] = vertex[0][c];
        vertex[2][c] = vertex[0][c];
      end
      for (int p = 0; p < 3; p++) begin
        word[27*p +: 27] = {9'(vertex[p][2]), 9'(vertex[p][1]), 9'(vertex[p][0])};
      end
      word[102:81] = position;
      word[103] = (t == 0);
      word[104] = (t == triangles - 1);
      for (int a = 0; a < 3; a++) word[106 + 19*a +: 19] = normal_component(a);
      words.push_back(word);
      mark_hits(block, edge_size);
    end
    blocks_made++;
  endtask

  // Collect tile results per block
  bit   seen_voxel [4096];
  int   blocks_seen;
  int   tiles_seen;
  int   block_half;
  int   hits_seen;
  int   last_end_cycle;
  int   cycle;
  int   first_tile_cycle;
  int   end_spacing [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Follow the word and set queues entry by entry
  // Only entries below the count are compared, because the registers above
  // it may keep stale contents while their clocks are stopped.
  logic [162:0] word_model [$];
  logic [185:0] set_model [$];
  int           queue_errors;

  always @(posedge clk) begin
    if (rst) begin
      word_model.delete();
      set_model.delete();
    end else begin
      automatic int word_count = int'(u_array.word_count);
      automatic int set_count = int'(u_array.set_count);
      automatic bit wrong = 1'b0;

      // Compare the held entries
      if (word_count != word_model.size() || set_count != set_model.size()) begin
        wrong = 1'b1;
      end else begin
        if (word_count >= 1 && u_array.word0 !== word_model[0]) wrong = 1'b1;
        if (word_count >= 2 && u_array.word1 !== word_model[1]) wrong = 1'b1;
        if (set_count >= 1 && u_array.set0 !== set_model[0]) wrong = 1'b1;
        if (set_count >= 2 && u_array.set1 !== set_model[1]) wrong = 1'b1;
        if (set_count >= 3 && u_array.set2 !== set_model[2]) wrong = 1'b1;
      end
      if (wrong) begin
        errors++;
        queue_errors++;
        if (queue_errors <= 5) begin
          $display("ray_array_tb: queue entries differ at cycle %0d, %0d words and %0d sets held, %0d and %0d expected",
                   cycle, word_count, set_count, word_model.size(), set_model.size());
        end
      end

      // Step the model as the queues step on this edge
      if (u_array.pop_word && word_model.size() != 0) word_model.pop_front();
      if (u_array.tr_data_valid) word_model.push_back(tr_data[162:0]);
      if (u_array.pop_set && set_model.size() != 0) set_model.pop_front();
      if (u_array.push_set) set_model.push_back(u_array.coefficient_set);
    end
  end

  always @(posedge clk) begin
    if (!rst && ($isunknown(out_valid) || $isunknown(half_claim) || $isunknown(tr_take)
                 || (out_valid && ($isunknown(out_hit) || $isunknown(out_block_end))))) begin
      errors++;
      $display("ray_array_tb: unknown control, out_valid %b out_hit %h half_claim %b tr_take %b",
               out_valid, out_hit, half_claim, tr_take);
    end
    if (!rst && out_valid) begin
      if (tiles_seen == 0) begin
        block_half = out_half;
        if (out_half != (blocks_seen % 2)) begin
          errors++;
          $display("ray_array_tb: block %0d uses half %0d", blocks_seen, out_half);
        end
      end
      if (out_half != block_half || !(half_free[out_half] == 1'b0)) begin
        errors++;
        $display("ray_array_tb: tile of block %0d in half %0d, free %b", blocks_seen, out_half, half_free);
      end
      if (blocks_seen == 0 && tiles_seen == 0) first_tile_cycle = cycle;
      tiles_seen++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (out_hit[lane]) begin
          seen_voxel[out_voxel[12*lane +: 12]] = 1'b1;
          hits_seen++;
        end
      end
      if (out_block_end) begin
        automatic int missing = 0;
        automatic int extra = 0;
        for (int b = 0; b < 4096; b++) begin
          if (expected_voxel[blocks_seen][b] && !seen_voxel[b]) missing++;
          if (!expected_voxel[blocks_seen][b] && seen_voxel[b]) extra++;
          seen_voxel[b] = 1'b0;
        end
        if (missing != 0 || extra != 0 || tiles_seen != expected_tiles[blocks_seen]
            || {out_bz, out_by, out_bx} != expected_position[blocks_seen]) begin
          errors++;
          $display("ray_array_tb: block %0d has %0d voxels missing, %0d extra, %0d tiles of %0d, position %h of %h",
                   blocks_seen, missing, extra, tiles_seen, expected_tiles[blocks_seen],
                   {out_bz, out_by, out_bx}, expected_position[blocks_seen]);
        end
        if (blocks_seen > 0) end_spacing.push_back(cycle - last_end_cycle);
        last_end_cycle = cycle;
        blocks_seen++;
        tiles_seen = 0;
      end
    end
  end

  // Run one phase and wait for all its blocks
  // Blocks from the reference model, given as triangle words and one voxel bitmap per block
  logic [255:0]  model_words [4096];
  logic [4095:0] model_voxels [MAX_BLOCKS];

  task automatic load_model_blocks(int code, int block_count);
    automatic int word_index = 0;
    for (int block = 0; block < block_count; block++) begin
      automatic int triangles = 0;
      automatic bit last = 1'b0;
      for (int b = 0; b < 4096; b++) expected_voxel[block][b] = model_voxels[block][b];
      expected_position[block] = model_words[word_index][102:81];
      while (!last) begin
        last = model_words[word_index][104];
        if (!model_words[word_index][105]) triangles++;
        words.push_back(model_words[word_index]);
        word_index++;
      end
      expected_tiles[block] = (triangles == 0) ? 1 : triangles * 3 * (16 << (2 * code)) / LANES;
    end
    blocks_made = block_count;
  endtask

  task automatic run_phase(string name, int code, int block_count, int triangles, bit random_phase, int gaps);
    rst = 1'b1;
    edge_code = 2'(code);
    random_mode = random_phase;
    source_gaps = gaps;
    release_delay_max = random_phase ? 40 : 0;
    words.delete();
    word_read = 0;
    blocks_made = 0;
    blocks_seen = 0;
    tiles_seen = 0;
    hits_seen = 0;
    end_spacing.delete();
    for (int b = 0; b < 4096; b++) seen_voxel[b] = 1'b0;
    if (triangles == -2) load_model_blocks(code, block_count);
    for (int block = 0; block < block_count && triangles != -2; block++) begin
      automatic int count = triangles;
      if (count < 0) count = ($urandom_range(5) == 0) ? 0 : $urandom_range(1, 8);
      make_block(count, 4 << code);
    end
    repeat (4) @(posedge clk);
    rst = 1'b0;
    for (int wait_cycles = 0; blocks_seen < block_count; wait_cycles++) begin
      if (wait_cycles == 200000) begin
        errors++;
        $display("ray_array_tb: %s timed out after %0d of %0d blocks", name, blocks_seen, block_count);
        break;
      end
      @(posedge clk);
    end
    $display("ray_array_tb: %s, edge %0d, %0d blocks, %0d hits, %0d claims, %0d errors so far",
             name, 4 << code, blocks_seen, hits_seen, claims, errors);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    merge_stall = 1'b0;
    source_open = 1'b1;
    random_mode = 1'b0;
    release_delay_max = 0;
    edge_code = 2'd1;

    // Random blocks with stalls, gaps and late halves
    for (int code = 0; code < 3; code++) begin
      run_phase("random", code, 24, -1, 1'b1, 2);
      run_phase("sparse", code, 12, -1, 1'b1, 6);
    end

    // Blocks from the reference model, when its files are given
    begin
      automatic string words_file;
      automatic string voxels_file;
      automatic int model_code;
      automatic int model_blocks;
      if ($value$plusargs("model_words=%s", words_file) && $value$plusargs("model_voxels=%s", voxels_file)
          && $value$plusargs("model_edge_code=%d", model_code) && $value$plusargs("model_blocks=%d", model_blocks)) begin
        $readmemh(words_file, model_words);
        $readmemh(voxels_file, model_voxels);
        run_phase("model", model_code, model_blocks, -2, 1'b1, 2);
      end
    end

    // Edge-4 blocks back to back, one set a tile at 16 lanes
    run_phase("edge-4 rate", 0, 8, 6, 1'b0, 0);
    if (last_end_cycle - first_tile_cycle + 1 != 8 * 288 / LANES) begin
      errors++;
      $display("ray_array_tb: eight edge-4 blocks took %0d cycles of tiles, expected %0d",
               last_end_cycle - first_tile_cycle + 1, 8 * 288 / LANES);
    end

    // Edge-8 blocks of six triangles back to back
    run_phase("edge-8 rate", 1, 8, 6, 1'b0, 0);
    foreach (end_spacing[b]) begin
      if (end_spacing[b] != 1152 / LANES) begin
        errors++;
        $display("ray_array_tb: block %0d ended %0d cycles after the previous one, expected %0d",
                 b + 1, end_spacing[b], 1152 / LANES);
      end
    end
    if (last_end_cycle - first_tile_cycle + 1 != 8 * 1152 / LANES) begin
      errors++;
      $display("ray_array_tb: eight blocks took %0d cycles of tiles, expected %0d",
               last_end_cycle - first_tile_cycle + 1, 8 * 1152 / LANES);
    end else begin
      $display("ray_array_tb: eight edge-8 blocks in %0d cycles at %0d lanes", 8 * 1152 / LANES, LANES);
    end

    if (errors != 0) begin
      $error("ray_array_tb: FAIL, %0d errors at %0d lanes", errors, LANES);
    end else begin
      $display("ray_array_tb: PASS at %0d lanes", LANES);
    end
    $finish;
  end

endmodule
