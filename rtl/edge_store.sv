// Edge store and gather pipeline
module edge_store #(
  parameter int CREDITS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         rec_valid,
  input  logic [255:0] rec_data,
  output logic         rec_take,

  input  logic         credit_return,

  output logic         gath_valid,
  output logic [11:0]  gath_present,
  output logic [95:0]  gath_value,
  output logic [5:0]   gath_bx,
  output logic [5:0]   gath_by,
  output logic [9:0]   gath_bz,
  output logic [7:0]   gath_residual,
  output logic [15:0]  gath_stamp,
  output logic         idle
);

  // Let a block leave G1 only with at most four pending entries. The write
  // port retires them in the block's G2 to G5 cycles, so the block's own
  // merges never meet a pending entry of another word.
  localparam int PENDING_LIMIT = 4;
  localparam int CREDIT_BITS   = $clog2(CREDITS + 1);

  // Corner offset of each slot along x and y
  localparam logic [11:0] SLOT_X = 12'b1010_1100_0000;
  localparam logic [11:0] SLOT_Y = 12'b1100_0000_1010;

  // Record fields
  logic [5:0]  head_bx;
  logic [5:0]  head_by;
  logic [9:0]  head_bz;
  logic [1:0]  head_kind [12];
  logic [7:0]  head_value [12];
  logic [6:0]  x_next;
  logic [6:0]  y_next;

  assign head_bx = rec_data[5:0];
  assign head_by = rec_data[11:6];
  assign head_bz = rec_data[21:12];
  assign x_next  = {1'b0, head_bx} + 7'd1;
  assign y_next  = {1'b0, head_by} + 7'd1;

  always_comb begin
    for (int slot = 0; slot < 12; slot++) begin
      head_kind[slot]  = rec_data[24 + 10*slot +: 2];
      head_value[slot] = rec_data[26 + 10*slot +: 8];
    end
  end

  // G1 bank view of the head record
  logic [23:0]       head_set;
  logic [23:0]       head_read;
  logic [23:0]       head_merge;
  logic [23:0][7:0]  head_word;
  logic [23:0][1:0]  head_byte;
  logic [23:0][7:0]  head_merge_value;

  for (genvar bank = 0; bank < 24; bank++) begin : g_bank_decode
    localparam int AXIS = bank / 8;

    logic       offset_x;
    logic       offset_y;
    logic       offset_z;
    logic [6:0] corner_x;
    logic [6:0] corner_y;
    logic [3:0] slot;
    logic       far;

    // Offset from the block corner to the bank's corner parity
    assign offset_x = head_bx[0] ^ bank[2];
    assign offset_y = head_by[0] ^ bank[1];
    assign offset_z = head_bz[0] ^ bank[0];
    assign corner_x = offset_x ? x_next : {1'b0, head_bx};
    assign corner_y = offset_y ? y_next : {1'b0, head_by};
    assign far      = corner_x[6] || corner_y[6];

    if (AXIS == 0) begin : g_x
      assign head_set[bank] = !offset_x;
      assign slot = {2'd0, offset_z, offset_y};
    end else if (AXIS == 1) begin : g_y
      assign head_set[bank] = !offset_y;
      assign slot = {2'd1, offset_x, offset_z};
    end else begin : g_z
      assign head_set[bank] = !offset_z;
      assign slot = {2'd2, offset_y, offset_x};
    end

    assign head_read[bank]        = head_set[bank] && !far &&
                                    (head_kind[slot] == 2'd1 || head_kind[slot] == 2'd2);
    assign head_merge[bank]       = head_set[bank] && !far && (head_kind[slot] == 2'd1);
    assign head_word[bank]        = {corner_y[5:1], corner_x[5:3]};
    assign head_byte[bank]        = corner_x[2:1];
    assign head_merge_value[bank] = head_value[slot];
  end

  // G1 slot view of the head record
  logic [11:0]      head_far;
  logic [2:0][2:0]  head_axis_merges;

  always_comb begin
    for (int slot = 0; slot < 12; slot++) begin
      head_far[slot] = (SLOT_X[slot] && head_bx == 6'd63) || (SLOT_Y[slot] && head_by == 6'd63);
    end
  end

  // Count the merges of each axis
  // A new vertex is merged into a bank unless its edge lies on a far face,
  // so this matches the bits of head_merge without the bank decode.
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      head_axis_merges[axis] = '0;
      for (int slot = 4 * axis; slot < 4 * axis + 4; slot++) begin
        head_axis_merges[axis] += 3'(head_kind[slot] == 2'd1 && !head_far[slot]);
      end
    end
  end

  // Decode the position for the far store
  logic [63:0] head_x_select;
  logic [63:0] head_y_select;

  assign head_x_select = 64'd1 << head_bx;
  assign head_y_select = 64'd1 << head_by;

  // Stage flags and credits
  logic       stage_g2;
  logic       stage_g3;
  logic       stage_g4;
  logic       stage_g5;
  logic [CREDIT_BITS-1:0] credits;
  logic [4:0] pending_count;
  logic [4:0] pending_count_next;
  logic [3:0] new_count;
  logic [4:0] pending_base;
  logic       gather_busy;
  logic       take;

  logic [23:0] bank_ce;
  logic [23:0] bank_we;
  logic [23:0] commit_next;
  logic        committing;

  assign gather_busy = stage_g2 || stage_g3 || stage_g4;

  // Count pending entries after this cycle's commit and merge
  assign pending_count_next = pending_count - {4'd0, committing} + (stage_g5 ? {1'b0, new_count} : 5'd0);

  // Look one cycle ahead at the count, so that rec_take starts at registers.
  // The commit of the next cycle is already registered, and a merge can only
  // follow a G4 cycle.
  logic pending_low;

  assign pending_base = pending_count_next + (stage_g4 ? {1'b0, new_count} : 5'd0);

  assign take = rec_valid && (credits != '0) && !gather_busy && pending_low;
  assign rec_take = take;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_g2      <= 1'b0;
      stage_g3      <= 1'b0;
      stage_g4      <= 1'b0;
      stage_g5      <= 1'b0;
      credits       <= CREDIT_BITS'(CREDITS);
      pending_count <= '0;
      pending_low   <= 1'b1;
      committing    <= 1'b0;
      idle          <= 1'b1;
    end else begin
      stage_g2      <= take;
      stage_g3      <= stage_g2;
      stage_g4      <= stage_g3;
      stage_g5      <= stage_g4;
      credits       <= credits - CREDIT_BITS'(take) + CREDIT_BITS'(credit_return);
      pending_count <= pending_count_next;
      pending_low   <= (commit_next != '0) ? (pending_base <= 5'(PENDING_LIMIT + 1)) :
                                            (pending_base <= 5'(PENDING_LIMIT));
      committing    <= (commit_next != '0);
      idle          <= !(take || gather_busy || stage_g5);
    end
  end

  // Gather context, held from G2 to G5
  logic [5:0]        block_bx;
  logic [5:0]        block_by;
  logic [9:0]        block_bz;
  logic [7:0]        block_residual;
  logic [15:0]       block_stamp;
  logic [1:0]        block_kind [12];
  logic [7:0]        block_value [12];
  logic [11:0]       block_far;
  logic [23:0]       block_merge;
  logic [23:0][1:0]  block_byte;
  logic [23:0][7:0]  block_merge_value;
  logic [2:0][2:0]   block_axis_merges;
  logic [63:0]       block_x_select;
  logic [63:0]       block_y_select;

  logic block_clock;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (block_clock)
  );

  always_ff @(posedge block_clock) begin
    block_bx          <= head_bx;
    block_by          <= head_by;
    block_bz          <= head_bz;
    block_residual    <= rec_data[151:144];
    block_stamp       <= rec_data[255:240];
    block_kind        <= head_kind;
    block_value       <= head_value;
    block_far         <= head_far;
    block_merge       <= head_merge;
    block_byte        <= head_byte;
    block_merge_value <= head_merge_value;
    block_axis_merges <= head_axis_merges;
    block_x_select    <= head_x_select;
    block_y_select    <= head_y_select;
  end

  // Add the block's merges at G2, in time for the G4 look-ahead
  always_ff @(posedge clk) begin
    if (stage_g2) begin
      new_count <= 4'(block_axis_merges[0]) + 4'(block_axis_merges[1]) + 4'(block_axis_merges[2]);
    end
  end

  // Write buffer, one entry per bank
  logic [23:0]       entry_valid;
  logic [23:0]       entry_pending;
  logic [23:0][7:0]  entry_word;
  logic [23:0][31:0] entry_data;
  logic [23:0]       merge;
  logic [23:0]       merge_next;
  logic [23:0][7:0]  commit_word;
  logic [23:0]       defer_next;
  logic [23:0][7:0]  gather_word;
  logic [23:0]       gather_read;
  logic [23:0]       read_g2;
  logic [23:0]       waiting;
  logic [23:0]       candidate;
  logic [23:0]       preferred;
  logic [23:0]       preferred_first;
  logic [23:0]       candidate_first;
  logic [23:0]       commit_choice;

  // Take the merge mask of the next cycle from a block in G4
  assign merge_next = stage_g4 ? block_merge : '0;

  // Choose the commit of the cycle after next
  // The candidates are the entries pending when that cycle starts. A block
  // in G4 merges in the next cycle, so its merges join them now and the
  // first one commits right after the merge. The choice keeps its own set
  // of entries not yet chosen (waiting) and never reads bank_we, which
  // keeps the bank pins out of its loop.
  assign candidate = waiting | merge_next;

  // Prefer the banks of the next gathers
  assign preferred = candidate & ((rec_valid ? head_set : '0) | read_g2);

  // Find both lowest banks at once, then choose
  always_comb begin
    for (int bank = 0; bank < 24; bank++) begin
      preferred_first[bank] = preferred[bank] && ((preferred & ((24'd1 << bank) - 24'd1)) == '0);
      candidate_first[bank] = candidate[bank] && ((candidate & ((24'd1 << bank) - 24'd1)) == '0);
    end
  end

  assign commit_choice = (preferred != '0) ? preferred_first : candidate_first;

  // Register the merge mask and the choice
  always_ff @(posedge clk) begin
    if (rst) begin
      merge       <= '0;
      waiting     <= '0;
      commit_next <= '0;
    end else begin
      merge       <= merge_next;
      waiting     <= candidate & ~commit_choice;
      commit_next <= commit_choice;
    end
  end

  // Resolve gathered words against the write buffer at G5
  // The compare is made at G4 and held. No merge falls between a block's G2
  // and G5 except its own, so the entries do not change in that time.
  logic [23:0][31:0] return_word;
  logic [23:0][31:0] resolved;
  logic [23:0][31:0] merged;
  logic [23:0][7:0]  bank_vertex;
  logic [95:0]       slot_vertex;
  logic [23:0]       bypass_hit;

  logic hold_clock;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (stage_g4),
    .test_enable (test_enable),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    for (int bank = 0; bank < 24; bank++) begin
      bypass_hit[bank] <= entry_valid[bank] && (entry_word[bank] == gather_word[bank]);
    end
  end

  for (genvar bank = 0; bank < 24; bank++) begin : g_bypass
    logic [7:0] entry_vertex;
    logic [7:0] return_vertex;

    assign resolved[bank]    = bypass_hit[bank] ? entry_data[bank] : return_word[bank];
    assign entry_vertex      = entry_data[bank][{block_byte[bank], 3'd0} +: 8];
    assign return_vertex     = return_word[bank][{block_byte[bank], 3'd0} +: 8];
    assign bank_vertex[bank] = bypass_hit[bank] ? entry_vertex : return_vertex;

    // Replace the new vertex's byte
    // Each byte is selected by a constant index; a write through a variable
    // part-select was read differently by the simulators and by synthesis.
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
      assign merged[bank][8*byte_index +: 8] = (block_byte[bank] == byte_index) ?
                                                block_merge_value[bank] : resolved[bank][8*byte_index +: 8];
    end

    assign commit_word[bank] = merge[bank] ? gather_word[bank] : entry_word[bank];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= '0;
      entry_pending <= '0;
    end else begin
      entry_valid   <= entry_valid | merge;
      entry_pending <= (entry_pending & ~bank_we) | merge;
    end
  end

  // Check the planned commits against the entries
  // entry_pending follows the commits and merges themselves. Only these
  // checks and the testbench read it, so synthesis removes it.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((bank_we & ~entry_pending) == '0)
        else $error("edge_store commits a bank without a pending entry");
      assert (entry_pending == '0 || bank_we != '0)
        else $error("edge_store leaves a pending entry without a commit");
    end
  end

  // Clock each entry only on its own merge
  // The pending writes drain through bank_we and never load an entry, so
  // these clocks may stop while the write port keeps retiring them.
  for (genvar bank = 0; bank < 24; bank++) begin : g_entry
    logic        entry_clock;
    logic [7:0]  word;
    logic [31:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (merge[bank]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= gather_word[bank];
      data <= merged[bank];
    end

    assign entry_word[bank] = word;
    assign entry_data[bank] = data;
  end

  // Hub and banks
  logic [23:0][7:0]  bank_addr;
  logic [23:0][31:0] bank_rdata;

  gather_crossbar u_crossbar (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .issue        (take),
    .issue_parity ({head_bz[0], head_by[0], head_bx[0]}),
    .issue_read   (head_read),
    .issue_word   (head_word),
    .read_g2      (read_g2),
    .stage_g2     (stage_g2),
    .stage_g3     (stage_g3),
    .stage_g4     (stage_g4),
    .commit_next  (commit_next),
    .commit_word  (commit_word),
    .defer_next   (defer_next),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_rdata   (bank_rdata),
    .gather_read  (gather_read),
    .gather_word  (gather_word),
    .return_word  (return_word),
    .bank_vertex  (bank_vertex),
    .slot_vertex  (slot_vertex)
  );

  for (genvar bank = 0; bank < 24; bank++) begin : g_bank
    sram_256x32 u_bank (
      .clk         (clk),
      .test_enable (test_enable),
      .ce          (bank_ce[bank]),
      .we          (bank_we[bank]),
      .addr        (bank_addr[bank]),
      .wdata       (entry_data[bank]),
      .rdata       (bank_rdata[bank])
    );
  end

  // Far boundary edges
  logic [11:0] block_new;
  logic [95:0] far_value;
  logic [95:0] far_held;
  logic [31:0] far_read;

  always_comb begin
    for (int slot = 0; slot < 12; slot++) begin
      block_new[slot] = (block_kind[slot] == 2'd1);
    end
  end

  far_edge_store u_far (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .x_select    (block_x_select),
    .y_select    (block_y_select),
    .bz_parity   (block_bz[0]),
    .write       (stage_g5),
    .new_vertex  (block_new),
    .value       ({block_value[11], block_value[10], block_value[9], block_value[8],
                   block_value[7], block_value[6], block_value[5], block_value[4],
                   block_value[3], block_value[2], block_value[1], block_value[0]}),
    .far_value   (far_value)
  );

  // Hold the far read from G4
  // The far writes of the block ahead land before G2, and the position
  // selects are registered at G1. Only slots 1, 6, 9 and 10 are ever read
  // from the far store.
  always_ff @(posedge hold_clock) begin
    far_read <= {far_value[8*10 +: 8], far_value[8*9 +: 8], far_value[8*6 +: 8], far_value[8*1 +: 8]};
  end

  always_comb begin
    far_held = '0;
    far_held[8*1 +: 8]  = far_read[7:0];
    far_held[8*6 +: 8]  = far_read[15:8];
    far_held[8*9 +: 8]  = far_read[23:16];
    far_held[8*10 +: 8] = far_read[31:24];
  end

  // Register the gathered block
  always_ff @(posedge clk) begin
    if (rst) begin
      gath_valid <= 1'b0;
    end else begin
      gath_valid <= stage_g5;
    end
  end

  logic gathered_clock;

  clock_gate u_gathered_gate (
    .clk         (clk),
    .enable      (stage_g5),
    .test_enable (test_enable),
    .gated_clk   (gathered_clock)
  );

  always_ff @(posedge gathered_clock) begin
    gath_bx       <= block_bx;
    gath_by       <= block_by;
    gath_bz       <= block_bz;
    gath_residual <= block_residual;
    gath_stamp    <= block_stamp;
    for (int slot = 0; slot < 12; slot++) begin
      gath_present[slot] <= (block_kind[slot] == 2'd1) || (block_kind[slot] == 2'd2);
      if (block_kind[slot] == 2'd1) begin
        gath_value[8*slot +: 8] <= block_value[slot];
      end else if (block_kind[slot] == 2'd2) begin
        gath_value[8*slot +: 8] <= block_far[slot] ? far_held[8*slot +: 8] : slot_vertex[8*slot +: 8];
      end else begin
        gath_value[8*slot +: 8] <= 8'd0;
      end
    end
  end

endmodule
