// Point scan and output
module point_scan (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [1:0]   edge_code,
  input  logic [15:0]  origin_x,
  input  logic [15:0]  origin_y,
  input  logic [15:0]  origin_z,
  input  logic         clear_done,

  input  logic         full_valid,
  input  logic         full_half,
  input  logic [5:0]   full_bx,
  input  logic [5:0]   full_by,
  input  logic [9:0]   full_bz,

  output logic         scan_ren,
  output logic [4:0]   scan_raddr,
  input  logic [255:0] scan_rdata,
  output logic         scan_clear,
  output logic [4:0]   scan_clear_addr,

  output logic [1:0]   half_free,
  input  logic [1:0]   half_claim,

  output logic [191:0] m_axis_tdata,
  output logic [23:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         block_sent,
  output logic         idle
);

  // A point is kept as {bank[2:0], word[3:0], bit[4:0]} until it is packed
  typedef logic [11:0] place_t;

  // Full halves waiting for the scan
  logic [1:0]  full_pending;
  logic [21:0] full_position [2];

  // Word reads
  logic        next_half;
  logic [1:0]  half_in_use;
  logic        read_active;
  logic        read_half;
  logic [3:0]  read_word;
  logic [3:0]  last_word;
  logic        read_room;
  logic        issue;
  logic        start;
  logic        scan_last;
  logic        fetch_valid;
  logic [4:0]  fetch_addr;
  logic        fetch_last;

  // Block origins per half
  logic [15:0] base_x [2];
  logic [15:0] base_y [2];
  logic [15:0] base_z [2];

  // Registered word and the banks still to visit
  logic         word_valid;
  logic [255:0] word_data;
  logic [7:0]   word_banks;
  logic         word_half;
  logic [3:0]   word_index;
  logic         word_last;
  logic [2:0]   pick_bank;
  logic [7:0]   banks_left;
  logic         word_release;

  // Bank segment being taken apart
  logic         segment_valid;
  logic [31:0]  segment;
  logic [2:0]   segment_bank;
  logic         segment_half;
  logic [3:0]   segment_word;
  logic         segment_final;
  logic         segment_last;
  logic [3:0]   below [32];
  logic [4:0]   found_bit [4];
  logic [2:0]   found_count;
  logic [31:0]  segment_rest;
  logic         segment_empty;
  logic         segment_load;

  // Group of up to four points from one segment
  logic         group_valid;
  logic [2:0]   group_count;
  logic [4:0]   group_bit [4];
  logic [2:0]   group_bank;
  logic [3:0]   group_word;
  logic         group_half;
  logic         group_end;

  // Packer and output
  logic [2:0]   pack_count;
  place_t       pack_place [4];
  logic         pack_half;
  logic         flush;
  logic         step;
  place_t       joined [8];
  logic [3:0]   joined_count;
  logic         beat_valid;
  logic [2:0]   beat_count;
  logic         beat_last;
  logic         beat_half;
  place_t       beat_place [4];
  logic [191:0] beat_data;
  logic [23:0]  beat_keep;
  logic         halves_ready;

  // Port register and skid entry
  logic         skid_valid;
  logic [191:0] skid_data;
  logic [23:0]  skid_keep;
  logic         skid_last;
  logic         slice_load;
  logic         queue_full;

  // Add two thermometer counts that saturate at four
  function automatic logic [3:0] add_counts(input logic [3:0] low, input logic [3:0] high);
    logic [3:0] sum;
    sum[0] = low[0] | high[0];
    sum[1] = low[1] | high[1] | (low[0] & high[0]);
    sum[2] = low[2] | high[2] | (low[0] & high[1]) | (low[1] & high[0]);
    sum[3] = low[3] | high[3] | (low[0] & high[2]) | (low[1] & high[1]) | (low[2] & high[0]);
    return sum;
  endfunction

  // Turn a bitmap place into a point relative to the block
  function automatic logic [47:0] point_of(input place_t place, input logic [1:0] code,
                                           input logic [15:0] x0, input logic [15:0] y0,
                                           input logic [15:0] z0);
    logic [8:0] index;
    logic [2:0] bank;
    logic [3:0] x;
    logic [3:0] y;
    logic [3:0] z;
    bank = place[11:9];
    index = place[8:0];
    case (code)
      2'd0: begin
        x = {2'd0, index[0], bank[2]};
        y = {2'd0, index[1], bank[1]};
        z = {2'd0, index[2], bank[0]};
      end
      2'd1: begin
        x = {1'd0, index[1:0], bank[2]};
        y = {1'd0, index[3:2], bank[1]};
        z = {1'd0, index[5:4], bank[0]};
      end
      default: begin
        x = {index[2:0], bank[2]};
        y = {index[5:3], bank[1]};
        z = {index[8:6], bank[0]};
      end
    endcase
    return {z0 + 16'(z), y0 + 16'(y), x0 + 16'(x)};
  endfunction

  always_comb begin
    case (edge_code)
      2'd0: last_word = 4'd0;
      2'd1: last_word = 4'd1;
      default: last_word = 4'd15;
    endcase
  end

  // Note full halves
  assign start = !read_active && full_pending[next_half] && !half_in_use[next_half];

  always_ff @(posedge clk) begin
    if (rst) begin
      full_pending <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (full_valid && full_half == half[0]) begin
          full_pending[half] <= 1'b1;
        end else if (start && next_half == half[0]) begin
          full_pending[half] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (full_valid) begin
      full_position[full_half] <= {full_bz, full_by, full_bx};
    end
  end

  // Keep a half's origin until its last beat is out, because reads run ahead of extraction
  always_ff @(posedge clk) begin
    if (rst) begin
      half_in_use <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (start && next_half == half[0]) begin
          half_in_use[half] <= 1'b1;
        end else if (beat_valid && beat_last && beat_half == half[0]) begin
          half_in_use[half] <= 1'b0;
        end
      end
    end
  end

  // Start the next block in half order
  for (genvar half = 0; half < 2; half++) begin : g_base
    logic        base_clock;
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (start && next_half == 1'(half)),
      .test_enable (test_enable),
      .gated_clk   (base_clock)
    );

    always_ff @(posedge base_clock) begin
      x <= origin_x + ({10'd0, full_position[half][5:0]} << ({1'b0, edge_code} + 3'd2));
      y <= origin_y + ({10'd0, full_position[half][11:6]} << ({1'b0, edge_code} + 3'd2));
      z <= origin_z + ({6'd0, full_position[half][21:12]} << ({1'b0, edge_code} + 3'd2));
    end

    assign base_x[half] = x;
    assign base_y[half] = y;
    assign base_z[half] = z;
  end

  // Read and clear each word of the half
  assign read_room = !scan_ren && !fetch_valid && (!word_valid || word_release);
  assign issue = read_active && read_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_half <= 1'b0;
      read_active <= 1'b0;
      read_word <= '0;
      scan_ren <= 1'b0;
      scan_clear <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      if (start) begin
        next_half <= !next_half;
        read_active <= 1'b1;
        read_half <= next_half;
        read_word <= '0;
      end else if (issue) begin
        read_active <= read_word != last_word;
        read_word <= read_word + 1'b1;
      end
      scan_ren <= issue;
      scan_clear <= issue;
      fetch_valid <= scan_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      scan_raddr <= {read_half, read_word};
      scan_last <= read_word == last_word;
    end
    if (scan_ren) begin
      fetch_addr <= scan_raddr;
      fetch_last <= scan_last;
    end
  end

  assign scan_clear_addr = scan_raddr;

  // Free a half once its last word clear is out
  always_ff @(posedge clk) begin
    if (rst) begin
      halves_ready <= 1'b0;
      half_free <= '0;
    end else begin
      halves_ready <= halves_ready || clear_done;
      if (clear_done && !halves_ready) begin
        half_free <= 2'b11;
      end else begin
        for (int half = 0; half < 2; half++) begin
          if (half_claim[half]) begin
            half_free[half] <= 1'b0;
          end else if (scan_clear && scan_last && scan_raddr[4] == half[0]) begin
            half_free[half] <= 1'b1;
          end
        end
      end
    end
  end

  // Register the read word before the extraction
  logic word_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_data <= scan_rdata;
    word_half <= fetch_addr[4];
    word_index <= fetch_addr[3:0];
    word_last <= fetch_last;
  end

  always_comb begin
    pick_bank = '0;
    for (int bank = 7; bank >= 0; bank--) begin
      if (word_banks[bank]) begin
        pick_bank = bank[2:0];
      end
    end
    banks_left = word_banks;
    banks_left[pick_bank] = 1'b0;
  end

  assign step = !queue_full && !flush;
  assign segment_load = step && (!segment_valid || segment_empty) && word_valid;
  assign word_release = segment_load && banks_left == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_banks <= '0;
    end else if (fetch_valid) begin
      word_valid <= 1'b1;
      for (int bank = 0; bank < 8; bank++) begin
        word_banks[bank] <= |scan_rdata[32*bank +: 32];
      end
    end else if (segment_load) begin
      word_valid <= !word_release;
      word_banks <= banks_left;
    end
  end

  // Find the lowest four set bits of the segment
  always_comb begin
    logic [3:0] prefix [6][32];
    for (int i = 0; i < 32; i++) begin
      prefix[0][i] = {3'd0, segment[i]};
    end
    for (int level = 1; level <= 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        int size;
        size = 1 << level;
        if (i % size >= size / 2) begin
          prefix[level][i] = add_counts(prefix[level - 1][(i / size) * size + size / 2 - 1],
                                        prefix[level - 1][i]);
        end else begin
          prefix[level][i] = prefix[level - 1][i];
        end
      end
    end
    below[0] = '0;
    for (int i = 1; i < 32; i++) begin
      below[i] = prefix[5][i - 1];
    end
    found_count = {prefix[5][31][3],
                   prefix[5][31][1] & !prefix[5][31][3],
                   (prefix[5][31][0] & !prefix[5][31][1]) | (prefix[5][31][2] & !prefix[5][31][3])};
  end

  always_comb begin
    for (int point = 0; point < 4; point++) begin
      found_bit[point] = '0;
      for (int i = 0; i < 32; i++) begin
        if (segment[i] && below[i] == 4'((1 << point) - 1)) begin
          found_bit[point] = found_bit[point] | 5'(i);
        end
      end
    end
    for (int i = 0; i < 32; i++) begin
      segment_rest[i] = segment[i] && below[i][3];
    end
    segment_empty = segment_rest == '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_valid <= 1'b0;
      group_valid <= 1'b0;
    end else if (step) begin
      group_valid <= segment_valid;
      if (segment_load) begin
        segment_valid <= 1'b1;
      end else if (segment_empty) begin
        segment_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      group_count <= found_count;
      group_bit <= found_bit;
      group_bank <= segment_bank;
      group_word <= segment_word;
      group_half <= segment_half;
      group_end <= segment_empty && segment_final && segment_last;
      if (segment_load) begin
        segment <= word_banks == '0 ? '0 : word_data[32*pick_bank +: 32];
        segment_bank <= pick_bank;
        segment_half <= word_half;
        segment_word <= word_index;
        segment_final <= banks_left == '0;
        segment_last <= word_last;
      end else begin
        segment <= segment_rest;
      end
    end
  end

  // Pack points four to a beat
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      int j;
      j = k - int'(pack_count);
      if (k < int'(pack_count)) begin
        joined[k] = pack_place[k[1:0]];
      end else if (j < int'(group_count)) begin
        joined[k] = {group_bank, group_word, group_bit[j[1:0]]};
      end else begin
        joined[k] = '0;
      end
    end
    joined_count = {1'b0, pack_count} + {1'b0, group_valid ? group_count : 3'd0};
  end

  always_comb begin
    beat_valid = 1'b0;
    beat_count = 3'd4;
    beat_last = 1'b0;
    beat_half = group_half;
    for (int slot = 0; slot < 4; slot++) begin
      beat_place[slot] = joined[slot];
    end
    if (flush) begin
      beat_valid = !queue_full;
      beat_count = pack_count;
      beat_last = 1'b1;
      beat_half = pack_half;
    end else if (step && group_valid && group_end) begin
      beat_valid = 1'b1;
      beat_count = joined_count > 4'd4 ? 3'd4 : joined_count[2:0];
      beat_last = joined_count <= 4'd4;
    end else if (step && group_valid && joined_count > 4'd4) begin
      beat_valid = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_count <= '0;
      flush <= 1'b0;
    end else if (flush) begin
      if (!queue_full) begin
        pack_count <= '0;
        flush <= 1'b0;
      end
    end else if (step && group_valid) begin
      if (joined_count > 4'd4) begin
        pack_count <= 3'(joined_count - 4'd4);
        flush <= group_end;
      end else begin
        pack_count <= group_end ? 3'd0 : joined_count[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!flush && step && group_valid) begin
      pack_half <= group_half;
      for (int slot = 0; slot < 4; slot++) begin
        pack_place[slot] <= joined_count > 4'd4 ? joined[slot + 4] : joined[slot];
      end
    end
  end

  // Convert the beat to coordinates
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (slot < int'(beat_count)) begin
        beat_data[48*slot +: 48] = point_of(beat_place[slot], edge_code, base_x[beat_half],
                                            base_y[beat_half], base_z[beat_half]);
        beat_keep[6*slot +: 6] = 6'h3f;
      end else begin
        beat_data[48*slot +: 48] = '0;
        beat_keep[6*slot +: 6] = '0;
      end
    end
  end

  // Hold beats in the port register and one skid entry behind it. The port is driven from flops,
  // and ready steers only their next state, so the scan side stops on the registered skid valid.
  assign queue_full = skid_valid;
  assign slice_load = beat_valid || skid_valid;

  // Each register behind the port has two next states, one for ready high and one for ready low,
  // and ready picks between them at its data input. The next states come from registers and are
  // kept as nets, so that synthesis leaves ready one select deep instead of folding it into the
  // reset, the load enable and the skid choice. Ready arrives late and must reach 219 registers
  // within the cycle, while its shortest path must still meet hold with an ideal driver.
  (* keep *) logic valid_if_ready;
  (* keep *) logic valid_if_stall;
  (* keep *) logic skid_if_stall;
  (* keep *) logic sent_if_ready;

  assign valid_if_ready = !rst && (skid_valid || beat_valid);
  assign valid_if_stall = !rst && (m_axis_tvalid || beat_valid);
  assign skid_if_stall = !rst && (skid_valid || (beat_valid && m_axis_tvalid));
  assign sent_if_ready = !rst && m_axis_tvalid && m_axis_tlast;

  always_ff @(posedge clk) begin
    m_axis_tvalid <= m_axis_tready ? valid_if_ready : valid_if_stall;
    skid_valid <= m_axis_tready ? 1'b0 : skid_if_stall;
    block_sent <= m_axis_tready ? sent_if_ready : 1'b0;
  end

  // Copy each beat that arrives behind a port beat. The copy counts only when ready is low.
  logic skid_clock;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (beat_valid && m_axis_tvalid),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_last <= beat_last;
  end

  // Refill the port register, from the skid entry first. The gate opens on a beat or a full skid
  // entry, and ready picks the value inside the gated clock because it must not reach a gate enable.
  // Both candidates come from registers, so that the late ready only selects between them. The
  // keep and last registers share the data registers' gate, so that all 217 take their clock from
  // one branch; the gate also opens in reset, which clears keep and last.
  (* keep *) logic [191:0] data_if_ready;
  (* keep *) logic [191:0] data_if_stall;
  (* keep *) logic [23:0]  keep_if_ready;
  (* keep *) logic [23:0]  keep_if_stall;
  (* keep *) logic         last_if_ready;
  (* keep *) logic         last_if_stall;
  logic                    port_clock;

  assign data_if_ready = skid_valid ? skid_data : beat_data;
  assign data_if_stall = m_axis_tvalid ? m_axis_tdata : beat_data;
  assign keep_if_ready = rst ? '0 : skid_valid ? skid_keep : beat_keep;
  assign keep_if_stall = rst ? '0 : m_axis_tvalid ? m_axis_tkeep : beat_keep;
  assign last_if_ready = rst ? 1'b0 : skid_valid ? skid_last : beat_last;
  assign last_if_stall = rst ? 1'b0 : m_axis_tvalid ? m_axis_tlast : beat_last;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (slice_load || rst),
    .test_enable (test_enable),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    m_axis_tdata <= m_axis_tready ? data_if_ready : data_if_stall;
    m_axis_tkeep <= m_axis_tready ? keep_if_ready : keep_if_stall;
    m_axis_tlast <= m_axis_tready ? last_if_ready : last_if_stall;
  end

  assign idle = full_pending == '0 && !read_active && !scan_ren && !fetch_valid && !word_valid
                && !segment_valid && !group_valid && pack_count == '0 && !flush
                && !m_axis_tvalid;

endmodule
