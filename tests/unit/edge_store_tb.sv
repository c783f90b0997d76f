// Edge store testbench
module edge_store_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [15:0]  cycle = '0;

  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         rec_valid;
  logic [255:0] rec_data;
  logic         rec_take;
  logic         accepted;
  logic [5:0]   accepted_bx;
  logic [5:0]   accepted_by;
  logic         empty;

  logic         credit_return = 1'b0;
  logic         test_enable = 1'b0;
  logic         gath_valid;
  logic [11:0]  gath_present;
  logic [95:0]  gath_value;
  logic [5:0]   gath_bx;
  logic [5:0]   gath_by;
  logic [9:0]   gath_bz;
  logic [7:0]   gath_residual;
  logic [15:0]  gath_stamp;
  logic         idle;

  always #5 clk = !clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 16'd1;
  end

  record_buffer u_buffer (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .accept_enable (1'b1),
    .cycle_count   (cycle),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_take      (rec_take),
    .accepted      (accepted),
    .accepted_bx   (accepted_bx),
    .accepted_by   (accepted_by),
    .empty         (empty)
  );

  edge_store u_store (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_take      (rec_take),
    .credit_return (credit_return),
    .gath_valid    (gath_valid),
    .gath_present  (gath_present),
    .gath_value    (gath_value),
    .gath_bx       (gath_bx),
    .gath_by       (gath_by),
    .gath_bz       (gath_bz),
    .gath_residual (gath_residual),
    .gath_stamp    (gath_stamp),
    .idle          (idle)
  );

  // Expected blocks, in record order
  typedef struct {
    logic [11:0] present;
    logic [95:0] value;
    logic [5:0]  bx;
    logic [5:0]  by;
    logic [9:0]  bz;
    logic [7:0]  residual;
  } block_t;

  block_t      expected [$];
  int          accept_cycle [$];
  int          take_cycle [$];
  int          credit_due [$];
  byte unsigned shadow [int unsigned];
  int          errors = 0;
  int          checked = 0;
  int          credit_delay_min = 1;
  int          credit_delay_max = 1;
  int          idle_percent = 0;
  int          last_latency = 0;
  int          layer = 0;
  int          far_gathers [12] = '{default: 0};
  int          deferred_reads = 0;
  int          pending_bypasses = 0;
  int          committed_bypasses = 0;
  int          credit_stalls = 0;
  int          outstanding = 0;
  logic [255:0] last_record;

  task automatic report_error(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // Name an edge by axis and lower corner
  function automatic int unsigned edge_key(int axis, int cx, int cy, int cz);
    return (axis << 26) | (cz << 14) | (cy << 7) | cx;
  endfunction

  function automatic int unsigned slot_key(int slot, int bx, int by, int bz);
    int axis;
    int offset [3];

    axis = slot / 4;
    offset = '{0, 0, 0};
    offset[(axis + 1) % 3] = slot % 2;
    offset[(axis + 2) % 3] = (slot / 2) % 2;
    return edge_key(axis, bx + offset[0], by + offset[1], bz + offset[2]);
  endfunction

  // Build a record and its expected gather, updating the shadow store
  task automatic make_block(input int bx, input int by, input int bz,
                            input int kind [12], output logic [255:0] record);
    block_t      block;
    int unsigned key;
    logic [7:0]  value;

    // Keep to layer order, because the store holds two corner layers only
    if (bz < layer) begin
      $fatal(1, "bench error: layer %0d after layer %0d", bz, layer);
    end
    layer = bz;

    record = '0;
    record[5:0]   = 6'(bx);
    record[11:6]  = 6'(by);
    record[21:12] = 10'(bz);
    record[151:144] = 8'($urandom);
    record[255:152] = 104'({$urandom, $urandom, $urandom, $urandom});
    block.bx = 6'(bx);
    block.by = 6'(by);
    block.bz = 10'(bz);
    block.residual = record[151:144];
    block.present = '0;
    block.value = '0;
    for (int slot = 0; slot < 12; slot++) begin
      key = slot_key(slot, bx, by, bz);
      value = 8'($urandom);
      if (kind[slot] == 2) begin
        if (!shadow.exists(key)) begin
          $fatal(1, "bench error: kind 2 on an unwritten edge");
        end
        value = shadow[key];
      end
      if (kind[slot] == 2 && ((key & 32'h7f) == 64 || ((key >> 7) & 32'h7f) == 64)) begin
        far_gathers[slot]++;
      end
      if (kind[slot] == 1) begin
        shadow[key] = value;
      end
      record[24 + 10*slot +: 2] = 2'(kind[slot]);
      record[26 + 10*slot +: 8] = (kind[slot] == 2) ? 8'($urandom) : value;
      if (kind[slot] == 1 || kind[slot] == 2) begin
        block.present[slot] = 1'b1;
        block.value[8*slot +: 8] = value;
      end
    end
    expected.push_back(block);
  endtask

  task automatic send(input logic [255:0] record);
    while (idle_percent > 0 && ($urandom % 100) < idle_percent) begin
      @(negedge clk);
    end
    s_axis_tdata  = record;
    s_axis_tvalid = 1'b1;
    do begin
      @(posedge clk);
    end while (!s_axis_tready);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_block(input int bx, input int by, input int bz, input int kind [12]);
    logic [255:0] record;

    make_block(bx, by, bz, kind, record);
    last_record = record;
    send(record);
  endtask

  // Pick a legal kind for a slot
  function automatic int pick_kind(int slot, int bx, int by, int bz);
    int roll;

    roll = $urandom % 100;
    if (shadow.exists(slot_key(slot, bx, by, bz))) begin
      return (roll < 15) ? 0 : (roll < 45) ? 1 : (roll < 90) ? 2 : 3;
    end
    return (roll < 30) ? 0 : (roll < 85) ? 1 : 3;
  endfunction

  task automatic wait_drained();
    int guard;

    guard = 0;
    while ((expected.size() != 0 || !idle || !empty) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      report_error($sformatf("timeout with %0d blocks outstanding", expected.size()));
    end
    repeat (40) @(negedge clk);
  endtask

  // Record acceptances and G1 issues
  always @(posedge clk) begin
    if (!rst && s_axis_tvalid && s_axis_tready) begin
      accept_cycle.push_back(int'(cycle));
    end
    if (!rst && rec_take) begin
      take_cycle.push_back(int'(cycle));
    end
  end

  // Return one credit per gathered block after a delay
  always @(posedge clk) begin
    credit_return <= 1'b0;
    if (!rst && gath_valid) begin
      credit_due.push_back(int'(cycle) + credit_delay_min +
                           int'($urandom % (credit_delay_max - credit_delay_min + 1)));
    end
    if (credit_due.size() != 0 && int'(cycle) >= credit_due[0]) begin
      void'(credit_due.pop_front());
      credit_return <= 1'b1;
    end
  end

  // Compare every gathered block
  always @(posedge clk) begin
    block_t block;
    int     accepted_at;

    if (!rst && gath_valid) begin
      if (expected.size() == 0) begin
        report_error("gathered block with none expected");
      end else begin
        block = expected.pop_front();
        accepted_at = accept_cycle.pop_front();
        last_latency = int'(cycle) - accepted_at;
        if (gath_present !== block.present) begin
          report_error($sformatf("block (%0d,%0d,%0d): present %h, expected %h",
                                 block.bx, block.by, block.bz, gath_present, block.present));
        end
        for (int slot = 0; slot < 12; slot++) begin
          if (block.present[slot] && gath_value[8*slot +: 8] !== block.value[8*slot +: 8]) begin
            report_error($sformatf("block (%0d,%0d,%0d) slot %0d: value %h, expected %h",
                                   block.bx, block.by, block.bz, slot,
                                   gath_value[8*slot +: 8], block.value[8*slot +: 8]));
          end
        end
        if (gath_bx !== block.bx || gath_by !== block.by || gath_bz !== block.bz ||
            gath_residual !== block.residual || gath_stamp !== 16'(accepted_at)) begin
          report_error($sformatf("block (%0d,%0d,%0d): position, residual or stamp wrong",
                                 block.bx, block.by, block.bz));
        end
        checked++;
      end
    end
  end

  // Check the write buffer accounting
  always @(posedge clk) begin
    if (!rst) begin
      if (u_store.pending_count !== 5'($countones(u_store.entry_pending))) begin
        report_error($sformatf("pending count %0d, entries pending %0d",
                               u_store.pending_count, $countones(u_store.entry_pending)));
      end
      if (u_store.stage_g5 &&
          (u_store.block_merge & u_store.entry_pending & ~u_store.bank_we) != '0) begin
        report_error("merge into a pending entry that is not being committed");
      end
      outstanding = outstanding + int'(rec_take) - int'(credit_return);
      if (outstanding > 4) begin
        report_error($sformatf("%0d blocks hold credits, more than 4", outstanding));
      end
      if ($countones(u_store.bank_we) > 1) begin
        report_error("more than one bank written in a cycle");
      end
    end
  end

  // Count the hazards that the random phases reach
  always @(posedge clk) begin
    if (!rst) begin
      if (u_store.stage_g2 && u_store.defer_next != '0) begin
        deferred_reads++;
      end
      if (u_store.stage_g5) begin
        for (int bank = 0; bank < 24; bank++) begin
          if (u_store.gather_read[bank] && u_store.entry_valid[bank] &&
              u_store.entry_word[bank] == u_store.gather_word[bank]) begin
            if (u_store.entry_pending[bank]) begin
              pending_bypasses++;
            end else begin
              committed_bypasses++;
            end
          end
        end
      end
      if (rec_valid && u_store.credits == '0) begin
        credit_stalls++;
      end
    end
  end

  // Check the G1 issue intervals of the last few blocks
  task automatic check_intervals(input int count, input int interval, input string name);
    int first;

    first = take_cycle.size() - count;
    for (int index = first + 1; index < take_cycle.size(); index++) begin
      $display("  %s: G1 to G1 %0d cycles", name, take_cycle[index] - take_cycle[index - 1]);
      if (take_cycle[index] - take_cycle[index - 1] != interval) begin
        report_error($sformatf("%s: interval %0d, expected %0d",
                               name, take_cycle[index] - take_cycle[index - 1], interval));
      end
    end
  endtask

  initial begin
    int kind [12];
    int all_new [12];
    int xs [$];
    int ys [$];
    int seed_blocks;

    all_new = '{default: 1};
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Check latency from an empty buffer
    $display("phase 1: latency and same-bank chain");
    send_block(0, 0, 0, all_new);
    wait_drained();
    $display("  acceptance to gath_valid: %0d cycles", last_latency);
    if (last_latency > 8) begin
      report_error($sformatf("latency %0d over 8 cycles", last_latency));
    end

    // Run same-parity blocks with 12 new vertices, same banks, other words
    for (int step = 1; step <= 4; step++) begin
      send_block(8 * step, 0, 0, all_new);
    end
    wait_drained();
    check_intervals(4, 12, "12-new same parity");

    // Chain along x, each block gathering the edges its neighbour just wrote
    $display("phase 2: neighbour chains");
    for (int x = 1; x < 8; x++) begin
      kind = all_new;
      kind[4] = 2; kind[5] = 2; kind[8] = 2; kind[10] = 2;
      send_block(x, 0, 0, kind);
    end
    for (int x = 0; x < 8; x++) begin
      kind = all_new;
      kind[0] = 2; kind[2] = 2; kind[4] = 2; kind[5] = 2; kind[8] = 2; kind[9] = 2;
      if (x == 0) begin
        kind[4] = 1; kind[5] = 1; kind[8] = 1;
      end
      send_block(x, 1, 0, kind);
    end
    wait_drained();

    // Gather the layer above, reading words the first chain wrote
    kind = '{0, 0, 1, 1, 0, 1, 0, 1, 1, 1, 1, 1};
    kind[0] = 2; kind[1] = 2; kind[4] = 2; kind[6] = 2;
    for (int step = 0; step <= 4; step++) begin
      send_block(8 * step, 0, 1, kind);
    end
    wait_drained();
    $display("  blocks checked so far: %0d", checked);

    // Random legal frames over near and far faces
    $display("phase 3: random frames with far edges");
    xs = '{0, 1, 2, 3, 4, 5, 58, 59, 60, 61, 62, 63};
    ys = '{0, 1, 2, 3, 61, 62, 63};
    credit_delay_min = 4;
    credit_delay_max = 40;
    idle_percent = 20;
    seed_blocks = checked;
    shadow.delete();
    layer = 0;
    for (int bz = 1019; bz <= 1023; bz++) begin
      foreach (ys[row]) begin
        foreach (xs[column]) begin
          if (($urandom % 100) < 80) begin
            for (int slot = 0; slot < 12; slot++) begin
              kind[slot] = pick_kind(slot, xs[column], ys[row], bz);
            end
            send_block(xs[column], ys[row], bz, kind);
          end
        end
      end
      $display("  layer %0d sent", bz);
    end
    wait_drained();
    $display("  random blocks checked: %0d", checked - seed_blocks);

    // Dense frame with no idle input, credits returned late
    $display("phase 4: dense frame, credits held");
    idle_percent = 0;
    credit_delay_min = 20;
    credit_delay_max = 60;
    seed_blocks = checked;
    shadow.delete();
    layer = 0;
    for (int bz = 0; bz < 3; bz++) begin
      for (int by = 0; by < 6; by++) begin
        for (int bx = 0; bx < 6; bx++) begin
          for (int slot = 0; slot < 12; slot++) begin
            kind[slot] = pick_kind(slot, bx, by, bz);
          end
          send_block(bx, by, bz, kind);
        end
      end
    end
    wait_drained();
    $display("  dense blocks checked: %0d", checked - seed_blocks);

    // Open every far-store clock gate through test_enable for one edge
    // Each far y-edge of the layer then holds the last record's slot 6 and
    // each far x-edge its slot 1, which the gathers below must return.
    $display("phase 5: far store under test_enable");
    @(negedge clk);
    test_enable = 1'b1;
    @(negedge clk);
    test_enable = 1'b0;
    seed_blocks = checked;
    for (int index = 0; index < 63; index += 9) begin
      shadow[slot_key(6, 63, index, 2)] = last_record[26 + 10*6 +: 8];
      shadow[slot_key(1, index, 63, 2)] = last_record[26 + 10*1 +: 8];
    end
    for (int index = 0; index < 63; index += 9) begin
      kind = '{default: 0};
      kind[6] = 2;
      send_block(63, index, 2, kind);
      kind = '{default: 0};
      kind[1] = 2;
      send_block(index, 63, 2, kind);
    end
    wait_drained();
    $display("  far blocks checked: %0d", checked - seed_blocks);

    // Require every hazard to have been reached
    $display("coverage: far gathers %0d, %0d, %0d, %0d in slots 1, 6, 9, 10",
             far_gathers[1], far_gathers[6], far_gathers[9], far_gathers[10]);
    $display("coverage: %0d deferred reads, %0d pending and %0d committed bypasses",
             deferred_reads, pending_bypasses, committed_bypasses);
    $display("coverage: %0d cycles waiting for a credit", credit_stalls);
    if (far_gathers[1] == 0 || far_gathers[6] == 0 || far_gathers[9] == 0 ||
        far_gathers[10] == 0 || deferred_reads == 0 || pending_bypasses == 0 ||
        committed_bypasses == 0 || credit_stalls == 0) begin
      report_error("a hazard was never reached");
    end

    $display("%0d blocks checked, %0d errors", checked, errors);
    if (errors != 0) begin
      $fatal(1, "edge_store_tb FAILED");
    end
    $display("edge_store_tb PASSED");
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $fatal(1, "edge_store_tb timed out");
  end

endmodule
