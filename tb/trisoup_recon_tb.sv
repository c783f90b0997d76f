// Trisoup reconstructor testbench
`timescale 1ns/1ps

module trisoup_recon_tb;

  // Size the case store
  localparam int CASE_SLOTS = 2;
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_BEATS = 16384;

  // Name the registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LANES = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BLOCK_EDGE = 12'h010;
  localparam logic [11:0] ADDR_ORIGIN_X = 12'h014;
  localparam logic [11:0] ADDR_ORIGIN_Y = 12'h018;
  localparam logic [11:0] ADDR_ORIGIN_Z = 12'h01C;
  localparam logic [11:0] ADDR_LAYER_SIZE = 12'h020;
  localparam logic [11:0] ADDR_LATENCY = 12'h024;
  localparam logic [11:0] ADDR_BLOCKS = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h5452_4331;

  // Bound errors and stalls
  localparam int MAX_ERRORS = 60;
  localparam int MAX_BEAT_ERRORS = 12;
  localparam int STALL_LIMIT = 60000;
  localparam int CLEAR_CYCLES = 32;

  typedef struct {
    int edge_code;
    logic [15:0] origin_x;
    logic [15:0] origin_y;
    logic [15:0] origin_z;
    int width;
    int height;
  } settings_t;

  typedef struct {
    int slot;
    int index;
  } record_ref_t;

  // An expected block takes the old settings (kind 0), either (kind 1) or the new ones (kind 2).
  typedef struct {
    int slot;
    int index;
    int kind;
    settings_t old_settings;
    settings_t new_settings;
    longint accepted;
  } block_t;

  // Connect the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [191:0] m_axis_tdata;
  wire [23:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  trisoup_recon dut (.*);

  // Hold run options
  string test_name = "workload";
  string case_dir = "tests/cases";
  real period_ns = 0.709;
  real quarter_ns = 0.17725;
  int seed = 1;
  int errors = 0;
  int beat_errors = 0;

  // Drive clk from period_ns
  bit clk_stopped = 1'b0;

  initial begin
    real clock_ns;
    real high_ns;
    real low_ns;
    clock_ns = 0.709;
    void'($value$plusargs("period_ns=%f", clock_ns));
    high_ns = $rtoi(clock_ns * 500.0 + 0.5) / 1000.0;
    low_ns = clock_ns - high_ns;
    forever begin
      #(low_ns);
      if (!clk_stopped)
        clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Start apb_pclk at a phase unrelated to clk
  initial begin
    #3.217;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // Stop a hung run
  initial begin
    real limit_us;
    limit_us = 600.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR watchdog: run still busy after %0.1f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Print only the first errors and run on, so that the figures still come out.
  function automatic void fail(string message);
    errors++;
    if (errors - beat_errors <= MAX_ERRORS)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors - beat_errors == MAX_ERRORS)
      $display("further errors are counted but not printed");
  endfunction

  // Draw the same numbers in every simulator
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // Load cases
  logic [255:0] record_file [MAX_RECORDS];
  logic [219:0] beat_file [MAX_BEATS];
  logic [31:0] cfg_file [16];

  logic [255:0] case_records [CASE_SLOTS][MAX_RECORDS];
  logic [216:0] case_beats [CASE_SLOTS][MAX_BEATS];
  int case_block_first [CASE_SLOTS][MAX_RECORDS + 1];
  int case_vertices [CASE_SLOTS][MAX_RECORDS];
  int case_new_vertices [CASE_SLOTS][MAX_RECORDS];
  string case_name [CASE_SLOTS];
  settings_t case_settings [CASE_SLOTS];
  int case_record_count [CASE_SLOTS];
  int case_beat_count [CASE_SLOTS];
  int case_triangles [CASE_SLOTS];

  task automatic load_case(int slot, string name);
    string base;
    int blocks;
    base = {case_dir, "/", name};
    foreach (cfg_file[i])
      cfg_file[i] = '1;
    $readmemh({base, ".cfg.hex"}, cfg_file);
    if (cfg_file[9] === '1 || $isunknown(cfg_file[9])) begin
      fail($sformatf("case %s: %s.cfg.hex is missing or short", name, base));
      return;
    end
    if (cfg_file[6] > MAX_RECORDS || cfg_file[7] > MAX_BEATS) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end

    $readmemh({base, ".rec.hex"}, record_file);
    $readmemh({base, ".pts.hex"}, beat_file);
    case_name[slot] = name;
    case_settings[slot].edge_code = int'(cfg_file[0]);
    case_settings[slot].origin_x = cfg_file[1][15:0];
    case_settings[slot].origin_y = cfg_file[2][15:0];
    case_settings[slot].origin_z = cfg_file[3][15:0];
    case_settings[slot].width = int'(cfg_file[4]);
    case_settings[slot].height = int'(cfg_file[5]);
    case_record_count[slot] = int'(cfg_file[6]);
    case_beat_count[slot] = int'(cfg_file[7]);
    case_triangles[slot] = int'(cfg_file[8]);

    // Copy records and count vertices
    for (int r = 0; r < case_record_count[slot]; r++) begin
      int present;
      int fresh;
      case_records[slot][r] = record_file[r];
      present = 0;
      fresh = 0;
      for (int s = 0; s < 12; s++) begin
        logic [1:0] kind;
        kind = record_file[r][24 + 10 * s +: 2];
        if (kind == 2'd1 || kind == 2'd2)
          present++;
        if (kind == 2'd1)
          fresh++;
      end
      case_vertices[slot][r] = present;
      case_new_vertices[slot][r] = fresh;
    end

    // Split beats into blocks
    blocks = 0;
    case_block_first[slot][0] = 0;
    for (int b = 0; b < case_beat_count[slot]; b++) begin
      case_beats[slot][b] = beat_file[b][216:0];
      if (beat_file[b][216] === 1'b1 && blocks < MAX_RECORDS) begin
        blocks++;
        case_block_first[slot][blocks] = b + 1;
      end
    end
    if (blocks != case_record_count[slot] || $isunknown(record_file[case_record_count[slot] - 1]))
      fail($sformatf("case %s: %0d blocks in the beats for %0d records", name, blocks, case_record_count[slot]));
    $display("loaded %s: edge code %0d, %0d records, %0d beats, %0d triangles", name,
             case_settings[slot].edge_code, case_record_count[slot], case_beat_count[slot], case_triangles[slot]);
  endtask

  // Share stream state
  record_ref_t send_queue [$];
  block_t expected_queue [$];
  longint accept_log [$];
  bit held_log [$];
  bit record_held = 1'b0;
  longint tlast_log [$];
  longint cycle = 0;
  int reset_edges = 0;
  int release_edges = 1000000;
  bit reset_acted = 1'b0;
  bit input_fired = 1'b0;
  bit hold_closed = 1'b0;
  int offer_mode = 0;
  int ready_mode = 0;
  settings_t current_settings;
  settings_t next_settings;
  int settings_kind = 0;
  bit switch_pending = 1'b0;
  bit switched = 1'b0;
  int block_choice = 0;
  int beat_offset = 0;
  longint last_tlast_cycle = 0;
  longint last_progress_cycle = 0;
  int accepted_since_reset = 0;
  int sent_since_reset = 0;
  int beats_received = 0;
  int blocks_received = 0;
  bit range_error_expected = 1'b0;
  bit stall_pending = 1'b0;
  logic [191:0] stall_data;
  logic [23:0] stall_keep;
  logic stall_last;
  bit orphan_reported = 1'b0;
  bit point_hold = 1'b0;

  function automatic logic [191:0] kept_bytes(logic [191:0] data, logic [23:0] keep);
    logic [191:0] result;
    for (int i = 0; i < 24; i++)
      result[8 * i +: 8] = keep[i] ? data[8 * i +: 8] : 8'h00;
    return result;
  endfunction

  // Compare a beat at another origin
  function automatic bit beat_matches(logic [216:0] expected, settings_t model_settings, settings_t used);
    logic [15:0] shift [3];
    if (m_axis_tkeep !== expected[215:192] || m_axis_tlast !== expected[216])
      return 1'b0;
    shift[0] = used.origin_x - model_settings.origin_x;
    shift[1] = used.origin_y - model_settings.origin_y;
    shift[2] = used.origin_z - model_settings.origin_z;
    for (int p = 0; p < 4; p++) begin
      if (expected[192 + 6 * p +: 6] == 6'h3f) begin
        for (int c = 0; c < 3; c++) begin
          logic [15:0] coordinate;
          coordinate = expected[48 * p + 16 * c +: 16] + shift[c];
          if (m_axis_tdata[48 * p + 16 * c +: 16] !== coordinate)
            return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic string beat_text(logic last, logic [23:0] keep, logic [191:0] data);
    return $sformatf("last %b keep %06h data %048h", last, keep, data);
  endfunction

  function automatic void show_expected(logic [216:0] expected, settings_t model_settings, settings_t used);
    logic [191:0] data;
    data = expected[191:0];
    for (int p = 0; p < 4; p++) begin
      if (expected[192 + 6 * p +: 6] == 6'h3f) begin
        data[48 * p +: 16] = data[48 * p +: 16] + used.origin_x - model_settings.origin_x;
        data[48 * p + 16 +: 16] = data[48 * p + 16 +: 16] + used.origin_y - model_settings.origin_y;
        data[48 * p + 32 +: 16] = data[48 * p + 32 +: 16] + used.origin_z - model_settings.origin_z;
      end
    end
    $display("  expected %s", beat_text(expected[216], expected[215:192], data));
  endfunction

  // Check the first block that uses settings taken after a send
  function automatic void check_switch(block_t entry);
    switched = 1'b1;
    if (!switch_pending)
      return;
    switch_pending = 1'b0;
    if (entry.accepted <= last_tlast_cycle)
      fail($sformatf("record %0d of %s took the new settings at cycle %0d before the blocks ahead had left (cycle %0d)",
                     entry.index, case_name[entry.slot], entry.accepted, last_tlast_cycle));
  endfunction

  function automatic void accept_record();
    block_t entry;
    settings_t used;
    logic [5:0] bx;
    logic [5:0] by;
    if (send_queue.size() == 0) begin
      fail("record accepted while the bench offered none");
      return;
    end
    entry.slot = send_queue[0].slot;
    entry.index = send_queue[0].index;
    entry.kind = settings_kind;
    entry.old_settings = current_settings;
    entry.new_settings = next_settings;
    entry.accepted = cycle;
    used = settings_kind == 2 ? next_settings : current_settings;
    if (used.edge_code != case_settings[entry.slot].edge_code)
      fail($sformatf("bench: case %s offered under edge code %0d", case_name[entry.slot], used.edge_code));
    bx = case_records[entry.slot][entry.index][5:0];
    by = case_records[entry.slot][entry.index][11:6];
    if (int'(bx) >= used.width || int'(by) >= used.height)
      range_error_expected = 1'b1;
    expected_queue.push_back(entry);
    accept_log.push_back(cycle);
    held_log.push_back(record_held);
    accepted_since_reset++;
    last_progress_cycle = cycle;
  endfunction

  function automatic void check_beat();
    block_t entry;
    int first;
    int length;
    logic [216:0] expected;
    bit match_old;
    bit match_new;
    entry = expected_queue[0];
    first = case_block_first[entry.slot][entry.index];
    length = case_block_first[entry.slot][entry.index + 1] - first;
    beats_received++;
    last_progress_cycle = cycle;
    if (beat_offset >= length) begin
      if (beat_offset == length)
        fail($sformatf("block %0d of %s: beat %0d follows its last beat", entry.index, case_name[entry.slot], beat_offset));
    end else begin
      expected = case_beats[entry.slot][first + beat_offset];
      match_old = entry.kind != 2 && !(entry.kind == 1 && (switched || block_choice == 2)) &&
                  beat_matches(expected, case_settings[entry.slot], entry.old_settings);
      match_new = entry.kind != 0 && block_choice != 1 &&
                  beat_matches(expected, case_settings[entry.slot], entry.new_settings);
      if (!match_old && !match_new) begin
        errors++;
        beat_errors++;
        if (beat_errors <= MAX_BEAT_ERRORS) begin
          $display("ERROR at %0.3f ns: block %0d of %s, beat %0d differs", $realtime, entry.index,
                   case_name[entry.slot], beat_offset);
          $display("  got      %s", beat_text(m_axis_tlast, m_axis_tkeep, m_axis_tdata));
          show_expected(expected, case_settings[entry.slot], entry.kind == 2 ? entry.new_settings : entry.old_settings);
        end
      end else if (entry.kind == 1 && match_old != match_new) begin
        block_choice = match_new ? 2 : 1;
        if (match_new)
          check_switch(entry);
      end else if (entry.kind == 2) begin
        check_switch(entry);
      end
    end
    beat_offset++;
    if (m_axis_tlast === 1'b1) begin
      void'(expected_queue.pop_front());
      beat_offset = 0;
      block_choice = 0;
      blocks_received++;
      sent_since_reset++;
      last_tlast_cycle = cycle;
      tlast_log.push_back(cycle);
    end
  endfunction

  // Check the handshake outputs change only at their clock's rising edge
  // An output forced by a reset pin through logic would change between
  // edges, inside a running neighbour's setup window.
  realtime clk_rise = 0.0;
  realtime pclk_rise = 0.0;

  always @(posedge clk)
    clk_rise = $realtime;

  always @(posedge apb_pclk)
    pclk_rise = $realtime;

  always @(s_axis_tready or m_axis_tvalid)
    if ($realtime > 0.0 && $realtime != clk_rise)
      fail($sformatf("s_axis_tready or m_axis_tvalid changed %0.3f ns after a clk edge", $realtime - clk_rise));

  always @(apb_pready)
    if ($realtime > 0.0 && $realtime != pclk_rise && $realtime != clk_rise)
      fail($sformatf("apb_pready changed %0.3f ns after an apb_pclk edge", $realtime - pclk_rise));

  // Watch both streams
  always @(posedge clk) begin
    cycle++;

    // Track the main reset
    if (rst_n !== 1'b1) begin
      reset_edges++;
      release_edges = 0;
    end else begin
      reset_edges = 0;
      if (release_edges < 1000000)
        release_edges++;
    end
    if (reset_edges == 1) begin
      send_queue.delete();
      expected_queue.delete();
      beat_offset = 0;
      block_choice = 0;
      accepted_since_reset = 0;
      sent_since_reset = 0;
      range_error_expected = 1'b0;
      stall_pending = 1'b0;
      input_fired = 1'b0;
      record_held = 1'b0;
    end
    if (reset_edges >= 4) begin
      reset_acted = 1'b1;
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b in reset", m_axis_tvalid));
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b in reset", s_axis_tready));
    end

    if (rst_n === 1'b1 && reset_acted) begin
      // Check the record port
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
        fail("s_axis_tready is unknown");
      if (s_axis_tready === 1'b1 && release_edges <= CLEAR_CYCLES)
        fail($sformatf("s_axis_tready rose %0d cycles after rst_n, before the bitmap could be cleared", release_edges));
      if (s_axis_tready === 1'b1 && hold_closed)
        fail("s_axis_tready rose before the settings could be reloaded");
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        accept_record();
        input_fired = 1'b1;
      end
      record_held = s_axis_tvalid && s_axis_tready === 1'b0;

      // Check the point port protocol
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid is unknown");
      if (stall_pending) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell while m_axis_tready was low");
        else if (m_axis_tkeep !== stall_keep || m_axis_tlast !== stall_last ||
                 kept_bytes(m_axis_tdata, m_axis_tkeep) !== kept_bytes(stall_data, stall_keep))
          fail("point beat changed while m_axis_tready was low");
      end
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tkeep) || $isunknown(m_axis_tlast) ||
            $isunknown(kept_bytes(m_axis_tdata, m_axis_tkeep)))
          fail("point beat holds unknown bits");
        if (expected_queue.size() == 0) begin
          if (!orphan_reported)
            fail("m_axis_tvalid is high with no block outstanding");
          orphan_reported = 1'b1;
        end else if (m_axis_tready) begin
          check_beat();
        end
      end
      stall_pending = m_axis_tvalid === 1'b1 && !m_axis_tready;
      stall_data = m_axis_tdata;
      stall_keep = m_axis_tkeep;
      stall_last = m_axis_tlast;

      // Catch a stalled stream
      // A stall that the bench makes itself, by holding m_axis_tready low, is
      // not counted. The count starts again when the hold ends.
      if ((send_queue.size() == 0 && expected_queue.size() == 0) || point_hold)
        last_progress_cycle = cycle;
      if (cycle - last_progress_cycle > longint'(STALL_LIMIT)) begin
        fail($sformatf("no progress for %0d cycles: %0d records to offer, %0d blocks outstanding",
                       STALL_LIMIT, send_queue.size(), expected_queue.size()));
        $display("BENCH FAIL");
        $finish;
      end
    end else begin
      last_progress_cycle = cycle;
    end
  end

  // Drive both streams
  int burst_left = 0;
  int gap_left = 0;
  int ready_pattern = 0;
  int pattern_left = 0;

  function automatic bit offer_now();
    if (offer_mode == 0)
      return 1'b1;
    if (burst_left > 0) begin
      burst_left--;
      return 1'b1;
    end
    if (gap_left > 0) begin
      gap_left--;
      return 1'b0;
    end
    burst_left = random_range(1, 40);
    gap_left = random32() % 4 == 0 ? 0 : random_range(1, 80);
    return 1'b1;
  endfunction

  function automatic logic ready_now();
    if (ready_mode == 0)
      return 1'b1;
    if (pattern_left == 0) begin
      ready_pattern = random_range(0, 4);
      pattern_left = ready_pattern == 3 ? random_range(100, 400) : random_range(50, 300);
    end
    pattern_left--;
    case (ready_pattern)
      0: return 1'b1;
      1: return random32() % 2 == 0;
      2: return random32() % 10 == 0;
      3: return 1'b0;
      default: return pattern_left % 2 == 0;
    endcase
  endfunction

  always @(negedge clk) begin
    // Move on after a transfer
    if (input_fired) begin
      if (send_queue.size() != 0)
        void'(send_queue.pop_front());
      input_fired = 1'b0;
      s_axis_tvalid = 1'b0;
    end

    // Offer the next record
    if (rst_n !== 1'b1) begin
      s_axis_tvalid = 1'b0;
    end else if (!s_axis_tvalid) begin
      if (send_queue.size() != 0 && offer_now()) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = case_records[send_queue[0].slot][send_queue[0].index];
      end else begin
        s_axis_tdata = {8{random32()}};
      end
    end

    m_axis_tready = point_hold ? 1'b0 : ready_now();
  end

  // Watch the control reset
  int apb_reset_edges = 0;
  bit apb_reset_acted = 1'b0;
  logic [3:0] apb_reset_history = 4'b1111;

  always @(posedge apb_pclk) begin
    if (apb_presetn !== 1'b1)
      apb_reset_edges++;
    else
      apb_reset_edges = 0;
    if (apb_reset_edges >= 4) begin
      apb_reset_acted = 1'b1;
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b in reset", apb_pready));
    end

    // Check that apb_pready is high only in an access phase
    if (apb_reset_acted && apb_pready === 1'b1) begin
      if (apb_psel !== 1'b1)
        fail("apb_pready is high with apb_psel low");
      else if (apb_penable !== 1'b1)
        fail($sformatf("apb_pready is high in the setup phase of an access to %03h", apb_paddr));
    end

    // Keep apb_presetn as sampled at this edge and the three before
    apb_reset_history = {apb_reset_history[2:0], apb_presetn !== 1'b1};
  end

  // Run one APB access
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random32();
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail("apb_pready is unknown");

      // Fail on a wait state unless the control reset can still hold pready
      // low. It can while apb_presetn was low three edges earlier, because the
      // release takes two synchronizer edges and pready is loaded one edge
      // before it is sampled. Read the history just after the edge, once the
      // watcher has shifted it.
      #0.5;
      if (apb_reset_history[3] !== 1'b1)
        fail($sformatf("APB access to %03h: wait state %0d with the control side out of reset", address, waits + 1));
      waits++;
      if (waits > 16) begin
        fail($sformatf("APB access to %03h got no apb_pready", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready === 1'b1 && $isunknown(apb_pslverr))
      fail($sformatf("apb_pslverr is unknown at %03h", address));
    if (waits > 0)
      $display("APB access to %03h waited %0d cycles for the end of the control reset", address, waits);
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit error_expected = 1'b0);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== error_expected)
      fail($sformatf("write %08h to %03h: pslverr %b, expected %b", data, address, error, error_expected));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit error_expected = 1'b0);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== error_expected)
      fail($sformatf("read of %03h: pslverr %b, expected %b", address, error, error_expected));
    if ($isunknown(data))
      fail($sformatf("read of %03h returned %08h", address, data));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1,
                            bit error_expected = 1'b0);
    logic [31:0] data;
    apb_read(address, data, error_expected);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read of %03h returned %08h, expected %08h (mask %08h)", address, data, value, mask));
  endtask

  // Build settings
  function automatic settings_t reset_settings();
    settings_t result;
    result.edge_code = 1;
    result.origin_x = 16'h0000;
    result.origin_y = 16'h0000;
    result.origin_z = 16'h0000;
    result.width = 64;
    result.height = 64;
    return result;
  endfunction

  function automatic settings_t shifted(settings_t base, logic [15:0] dx, logic [15:0] dy, logic [15:0] dz);
    settings_t result;
    result = base;
    result.origin_x = base.origin_x + dx;
    result.origin_y = base.origin_y + dy;
    result.origin_z = base.origin_z + dz;
    return result;
  endfunction

  task automatic write_settings(settings_t values);
    apb_write(ADDR_BLOCK_EDGE, values.edge_code);
    apb_write(ADDR_ORIGIN_X, {16'h0000, values.origin_x});
    apb_write(ADDR_ORIGIN_Y, {16'h0000, values.origin_y});
    apb_write(ADDR_ORIGIN_Z, {16'h0000, values.origin_z});
    apb_write(ADDR_LAYER_SIZE, {17'h0, 7'(values.height), 1'b0, 7'(values.width)});
  endtask

  task automatic expect_settings_registers(settings_t values);
    apb_expect(ADDR_BLOCK_EDGE, values.edge_code);
    apb_expect(ADDR_ORIGIN_X, {16'h0000, values.origin_x});
    apb_expect(ADDR_ORIGIN_Y, {16'h0000, values.origin_y});
    apb_expect(ADDR_ORIGIN_Z, {16'h0000, values.origin_z});
    apb_expect(ADDR_LAYER_SIZE, {17'h0, 7'(values.height), 1'b0, 7'(values.width)});
  endtask

  // Wait until CTRL.APPLY clears and the settings are valid
  task automatic wait_settings(string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_CTRL, data);
      polls++;
    end while (data[0] === 1'b1 && polls < 4000);
    if (data[0] !== 1'b0)
      fail($sformatf("%s: CTRL.APPLY still reads 1", what));
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 100);
    if (data[0] !== 1'b1)
      fail($sformatf("%s: STATUS.SETTINGS_VALID stays 0", what));
  endtask

  // Let the status round trip pass the reset before polling it
  task automatic wait_reload(string what);
    #100.0;
    wait_settings(what);
  endtask

  task automatic apply_settings(settings_t values);
    write_settings(values);
    apb_write(ADDR_CTRL, 32'h1);
    wait_settings("apply");
    current_settings = values;
    next_settings = values;
    settings_kind = 0;
  endtask

  // Queue and drain records
  task automatic send_records(int slot, int first, int count);
    record_ref_t entry;
    for (int r = first; r < first + count; r++) begin
      entry.slot = slot;
      entry.index = r;
      send_queue.push_back(entry);
    end
  endtask

  task automatic wait_drained(string what);
    while (send_queue.size() != 0 || expected_queue.size() != 0)
      @(posedge clk);
    repeat (40) @(posedge clk);
    $display("%s: %0d blocks, %0d beats received so far", what, blocks_received, beats_received);
  endtask

  task automatic run_records(int slot, int first, int count);
    send_records(slot, first, count);
    wait_drained($sformatf("%s records %0d to %0d", case_name[slot], first, first + count - 1));
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Compare STATUS and BLOCKS with the bench's counts once the status has caught up
  task automatic check_counters(string what);
    logic [31:0] data;
    #150.0;
    apb_read(ADDR_STATUS, data);
    if (data[2:0] !== {range_error_expected, 2'b11})
      fail($sformatf("%s: STATUS reads %08h, expected valid, idle and RANGE_ERROR %b", what, data, range_error_expected));
    apb_read(ADDR_BLOCKS, data);
    if (data !== {16'(sent_since_reset), 16'(accepted_since_reset)})
      fail($sformatf("%s: BLOCKS reads %08h, expected %04h%04h", what, data,
                     16'(sent_since_reset), 16'(accepted_since_reset)));
  endtask

  // Pulse the resets
  task automatic pulse_rst_n(int cycles);
    @(posedge clk);
    #(quarter_ns);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(quarter_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int cycles);
    @(posedge apb_pclk);
    #2.5;
    apb_presetn = 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    #2.5;
    apb_presetn = 1'b1;
  endtask

  task automatic initial_reset(int clk_cycles, int pclk_cycles);
    fork
      begin
        repeat (clk_cycles) @(posedge clk);
        #(quarter_ns);
        rst_n = 1'b1;
      end
      begin
        repeat (pclk_cycles) @(posedge apb_pclk);
        #2.5;
        apb_presetn = 1'b1;
      end
    join
  endtask

  // Program a case's settings, moved by an origin offset, and run it
  task automatic run_case(string name, logic [15:0] dx = 0, logic [15:0] dy = 0, logic [15:0] dz = 0);
    load_case(0, name);
    $display("case %s", name);
    apply_settings(shifted(case_settings[0], dx, dy, dz));
    run_records(0, 0, case_record_count[0]);
    check_counters(name);
  endtask

  // Run a case in groups that each end at a block with triangles
  // Pause after each group so that the next one meets free credits and an
  // empty write buffer, and its blocks leave G1 four cycles apart.
  task automatic run_paced_case(string name, int gap, logic [15:0] dx = 0, logic [15:0] dy = 0,
                                logic [15:0] dz = 0);
    int groups;
    load_case(0, name);
    $display("case %s, %0d cycles after each group", name, gap);
    apply_settings(shifted(case_settings[0], dx, dy, dz));
    groups = 0;
    for (int r = 0; r < case_record_count[0]; r++) begin
      send_records(0, r, 1);
      if (case_vertices[0][r] >= 3) begin
        wait (send_queue.size() == 0);
        wait_clk(gap);
        groups++;
      end
    end
    wait_drained($sformatf("%s in %0d groups", name, groups));
    check_counters(name);
  endtask

  int lanes = 0;

  // Allow two control cycles and the synchronizer for a send request to reach the clk side.
  real request_margin_ns = 25.0;

  task automatic read_lanes();
    logic [31:0] data;
    apb_read(ADDR_LANES, data);
    lanes = int'(data);
    if (lanes < 1 || lanes > 1152)
      fail($sformatf("LANES reads %0d", lanes));
    if (lanes < 1)
      lanes = 1;
  endtask

  // Time the front end on blocks with 12 new vertices
  // The record buffer hides the edge store's takes while it has room. Once it
  // is full, a record is accepted exactly one cycle after each take, and that
  // take is of the record RECORD_DEPTH places earlier in the stream. Each burst
  // therefore opens with empty blocks that fill the buffer, and it is short
  // enough that the triangle buffer and the credits never hold the front end.
  localparam int RECORD_DEPTH = 64;
  localparam int INTERVAL_LIMIT = 12;
  localparam int BURSTS = 4;
  localparam int BURST_BLOCKS = 8;
  localparam int LEAD_RECORDS = 24;
  localparam int TAIL_RECORDS = RECORD_DEPTH + 8;

  task automatic measure_front_end();
    int dense [$];
    int filler;
    int block;
    int taken;
    int count;
    int worst;
    longint total;
    longint gap;
    string line;

    load_case(0, "frontend_e4");
    load_case(1, "frontend_e4_sparse");
    for (int r = 0; r < case_record_count[0]; r++)
      if (case_new_vertices[0][r] == 12)
        dense.push_back(r);
    if (dense.size() < BURSTS * BURST_BLOCKS) begin
      fail($sformatf("frontend_e4 holds %0d blocks with 12 new vertices, %0d needed", dense.size(),
                     BURSTS * BURST_BLOCKS));
      return;
    end
    apply_settings(case_settings[0]);

    filler = 0;
    count = 0;
    worst = 0;
    total = 0;
    for (int burst = 0; burst < BURSTS; burst++) begin
      // Offer one burst into the drained pipeline
      accept_log.delete();
      held_log.delete();
      for (int r = 0; r < LEAD_RECORDS; r++)
        send_records(1, (filler++) % case_record_count[1], 1);
      for (int r = 0; r < BURST_BLOCKS; r++)
        send_records(0, dense[burst * BURST_BLOCKS + r], 1);
      for (int r = 0; r < TAIL_RECORDS; r++)
        send_records(1, (filler++) % case_record_count[1], 1);
      wait_drained($sformatf("front-end burst %0d", burst));

      // Take the intervals that begin at a dense block
      line = "";
      for (int r = 0; r < BURST_BLOCKS; r++) begin
        block = dense[burst * BURST_BLOCKS + r];
        taken = LEAD_RECORDS + r + RECORD_DEPTH;
        if (taken + 1 >= accept_log.size() || !held_log[taken] || !held_log[taken + 1]) begin
          fail($sformatf("front-end burst %0d: the take of block %0d of frontend_e4 did not show at the record port",
                         burst, block));
          continue;
        end
        gap = accept_log[taken + 1] - accept_log[taken];
        line = {line, $sformatf(" %0d", gap)};
        count++;
        total += gap;
        if (gap > longint'(worst))
          worst = int'(gap);
        if (gap > longint'(INTERVAL_LIMIT))
          fail($sformatf("front-end burst %0d: the next block left G1 %0d cycles after block %0d of frontend_e4, limit %0d",
                         burst, gap, block, INTERVAL_LIMIT));
        // A shorter interval would leave pending entries behind, or means that the wrong takes were timed.
        if (gap < 12)
          fail($sformatf("front-end burst %0d: the next block left G1 %0d cycles after block %0d of frontend_e4, before its 12 vertices could be committed",
                         burst, gap, block));
      end
      $display("front-end burst %0d: G1 intervals after blocks with 12 new vertices:%s", burst, line);
    end
    check_counters("front-end bursts");

    if (count != BURSTS * BURST_BLOCKS)
      fail($sformatf("%0d of %0d front-end intervals measured", count, BURSTS * BURST_BLOCKS));
    if (count > 0) begin
      $display("FIGURE block_interval_cycles %0d", worst);
      $display("FIGURE block_interval_mean_cycles %0.2f", real'(total) / real'(count));
    end
  endtask

  // Model the timing of a few blocks from acceptance to the last triangle word
  // The model starts from a drained pipeline and takes at most one block per
  // credit, so that the credits never hold G1. It stops short of a second bank
  // swap, because the ray array keeps the bank that the first swap hands it
  // for at least one ray pass per triangle.
  localparam int TAKE_CYCLES = 2;
  localparam int TAKE_INTERVAL_MIN = 4;
  localparam int SORT_CYCLES = 18;
  localparam int FIRST_WORD_CYCLES = 24;
  localparam int BANK_WORDS = 64;
  localparam int BLOCK_WORDS = 12;
  localparam int SETUP_CREDITS = 4;
  localparam int LATENCY_BOUND = 42;

  longint model_accepted [$];
  int model_fresh [$];
  int model_triangles [$];
  longint model_take [$];
  longint model_last_word [$];

  function automatic int block_triangles(int slot, int index);
    return case_vertices[slot][index] >= 3 ? case_vertices[slot][index] : 0;
  endfunction

  function automatic bit model_blocks(string what, int ray_cycles);
    localparam int STAGES = FIRST_WORD_CYCLES - SORT_CYCLES - 1;
    int blocks;
    int words [$];
    int stage [STAGES];
    int head;
    int index;
    int written;
    int bank_count;
    int bank_triangles;
    bit in_block;
    bit loaded;
    bit reader_done;
    bit room_block;
    bit room_word;
    longint reader_free;
    longint now;

    blocks = model_accepted.size();
    model_take.delete();
    model_last_word.delete();
    if (blocks == 0 || blocks > SETUP_CREDITS) begin
      fail($sformatf("bench: %s: the latency model takes 1 to %0d blocks, not %0d", what, SETUP_CREDITS, blocks));
      return 1'b0;
    end

    // Take each block at G1
    for (int b = 0; b < blocks; b++) begin
      longint take;
      take = model_accepted[b] + TAKE_CYCLES;
      if (b > 0) begin
        longint after;
        after = model_take[b - 1] + longint'(model_fresh[b - 1] > TAKE_INTERVAL_MIN ? model_fresh[b - 1] :
                                             TAKE_INTERVAL_MIN);
        if (after > take)
          take = after;
      end
      model_take.push_back(take);
      model_last_word.push_back(-1);
      words.push_back(model_triangles[b] > 0 ? model_triangles[b] : 1);
    end

    // Step triangle setup and the bank swap one edge at a time
    // Setup moves one word a cycle through its stages and holds every word
    // in them while the word at the buffer is refused.
    foreach (stage[s])
      stage[s] = -1;
    head = 0;
    index = 0;
    written = 0;
    bank_count = 0;
    bank_triangles = 0;
    in_block = 1'b0;
    loaded = 1'b0;
    reader_done = 1'b1;
    room_block = 1'b1;
    room_word = 1'b1;
    reader_free = 0;
    now = model_take[0] + SORT_CYCLES;
    while (written < blocks) begin
      int word;
      bit first;
      bit last;
      bit swap;
      bit ready;
      now++;
      if (!reader_done && now >= reader_free) begin
        fail($sformatf("bench: %s: the blocks reach the second bank swap, which the latency model does not cover", what));
        return 1'b0;
      end
      word = stage[STAGES - 1];
      first = word >= 0 && word % 16 == 0;
      last = word >= 0 && word % 16 == words[word / 16] - 1;
      swap = reader_done && loaded && !in_block;
      ready = !swap && (word < 0 || (first ? room_block : room_word));
      if (word >= 0 && ready && last) begin
        model_last_word[word / 16] = now;
        written++;
      end

      // Issue the next word of a sorted block
      if (word < 0 || ready) begin
        for (int s = STAGES - 1; s > 0; s--)
          stage[s] = stage[s - 1];
        stage[0] = -1;
        if (head < blocks && model_take[head] + SORT_CYCLES < now) begin
          stage[0] = 16 * head + index;
          index++;
          if (index == words[head]) begin
            head++;
            index = 0;
          end
        end
      end

      // Fill the write bank and hand it to the ray array
      if (swap) begin
        reader_done = 1'b0;
        reader_free = now + 1 + longint'(bank_triangles > 0 ? bank_triangles - 1 : 0) * longint'(ray_cycles);
        bank_count = 0;
        bank_triangles = 0;
      end else if (word >= 0 && ready) begin
        bank_count++;
        if (model_triangles[word / 16] > 0)
          bank_triangles++;
        in_block = !last;
      end
      loaded = bank_count != 0;
      room_block = bank_count <= BANK_WORDS - BLOCK_WORDS;
      room_word = bank_count != BANK_WORDS;
    end
    return 1'b1;
  endfunction

  bit latency_known = 1'b0;
  logic [15:0] latency_expected = '0;

  // Offer records a fixed number of cycles apart to the drained pipeline and check LATENCY
  task automatic check_latency(string what, record_ref_t records [$], int spacing, output logic [15:0] value);
    int first;
    int last_block;
    int ray_cycles;
    int edge_voxels;
    logic [31:0] data;
    string line;
    string reason;

    if (send_queue.size() != 0 || expected_queue.size() != 0)
      fail($sformatf("bench: %s: %0d records still to offer and %0d blocks in flight", what, send_queue.size(),
                     expected_queue.size()));
    if (lanes == 0)
      read_lanes();
    edge_voxels = 4 << current_settings.edge_code;
    ray_cycles = 3 * edge_voxels * edge_voxels / lanes;

    // Offer the records
    first = accept_log.size();
    for (int r = 0; r < records.size(); r++) begin
      if (r > 0 && spacing > 1) begin
        wait (accept_log.size() == first + r);
        while (cycle < accept_log[first + r - 1] + longint'(spacing - 1)) begin
          @(posedge clk);
          #(quarter_ns);
        end
      end
      send_records(records[r].slot, records[r].index, 1);
    end
    wait_drained(what);

    // Derive the latency from the acceptance cycles
    model_accepted.delete();
    model_fresh.delete();
    model_triangles.delete();
    if (accept_log.size() != first + records.size()) begin
      fail($sformatf("bench: %s: %0d records accepted, %0d offered", what, accept_log.size() - first, records.size()));
      return;
    end
    for (int r = 0; r < records.size(); r++) begin
      if (r > 0 && accept_log[first + r] - accept_log[first + r - 1] != longint'(spacing))
        fail($sformatf("bench: %s: record %0d accepted %0d cycles after the one before, not %0d", what, r,
                       accept_log[first + r] - accept_log[first + r - 1], spacing));
      model_accepted.push_back(accept_log[first + r]);
      model_fresh.push_back(case_new_vertices[records[r].slot][records[r].index]);
      model_triangles.push_back(block_triangles(records[r].slot, records[r].index));
    end
    if (!model_blocks(what, ray_cycles))
      return;
    line = "";
    last_block = -1;
    for (int b = 0; b < records.size(); b++) begin
      line = {line, $sformatf(" %0d:%0d/%0d", model_triangles[b], model_take[b] - model_accepted[0],
                              model_last_word[b] - model_accepted[0])};
      if (model_triangles[b] > 0)
        last_block = b;
    end
    $display("%s: triangles:G1/last word from the first acceptance%s", what, line);
    if (last_block >= 0) begin
      latency_expected = 16'(model_last_word[last_block] - model_accepted[last_block]);
      latency_known = 1'b1;
    end else if (!latency_known) begin
      fail($sformatf("bench: %s: no block with triangles ran before", what));
    end

    // Read the status once it has caught up
    #150.0;
    apb_read(ADDR_LATENCY, data);
    value = data[15:0];
    $display("%s: LATENCY reads %0d, derived %0d", what, data, latency_expected);
    reason = last_block < 0 ? " from the block before, as a block without triangles leaves it" : "";
    if (data !== {16'h0000, latency_expected})
      fail($sformatf("%s: LATENCY reads %0d, expected %0d%s", what, data, latency_expected, reason));
  endtask

  // Check LATENCY on short sequences into the drained front end
  task automatic check_front_latency();
    record_ref_t dense [$];
    record_ref_t sparse [$];
    record_ref_t entry;
    logic [15:0] value;

    for (int r = 0; r < case_record_count[0]; r++)
      if (case_new_vertices[0][r] == 12 && case_vertices[0][r] == 12) begin
        entry.slot = 0;
        entry.index = r;
        dense.push_back(entry);
      end
    for (int r = 0; r < case_record_count[1]; r++)
      if (block_triangles(1, r) == 0 && case_new_vertices[1][r] <= TAKE_INTERVAL_MIN) begin
        entry.slot = 1;
        entry.index = r;
        sparse.push_back(entry);
      end
    if (dense.size() < 6 || sparse.size() < 3) begin
      fail("bench: too few blocks for the latency checks");
      return;
    end

    // Hold a block in the record buffer behind one with 12 new vertices
    check_latency("latency behind a gather", '{dense[0], sparse[0], sparse[1], dense[1]}, 1, value);

    // Meet the bank swap with the first word, then miss it
    check_latency("latency of a pair back to back", '{dense[2], dense[3]}, 1, value);
    check_latency("latency of a pair 13 cycles apart", '{dense[4], dense[5]}, 13, value);

    // Leave LATENCY as it was with a block without triangles
    check_latency("latency after a block without triangles", '{sparse[2]}, 1, value);
  endtask

  // Read LATENCY in a stream that the ray array cannot keep up with
  // Blocks with 12 new vertices at edge 4 need 96 ray cycles each but are
  // offered every 12 cycles, so the record buffer fills and stays full. From
  // then on every block waits for the 64 takes ahead of it, and each take
  // shows as an acceptance one cycle later. Blocks without triangles follow
  // the timed ones to keep the drain short. They reach G1 only after the reads.
  localparam int STREAM_DENSE = 128;
  localparam int STREAM_SPACING = 12;
  localparam int STREAM_READS = 4;
  localparam int STREAM_GAP_CYCLES = 48;
  localparam int STREAM_READ_CYCLES = 240;
  localparam int STREAM_SPREAD = 0;

  task automatic measure_latency_stream();
    int dense [$];
    int first;
    int done;
    int full;
    int offered;
    int count;
    int taken;
    longint start;
    int reads [$];
    int low;
    int high;
    bit reading;
    logic [31:0] data;
    string line;

    for (int r = 0; r < case_record_count[0]; r++)
      if (case_new_vertices[0][r] == 12 && case_vertices[0][r] == 12)
        dense.push_back(r);
    if (dense.size() == 0) begin
      fail("bench: frontend_e4 holds no block with 12 new vertices");
      return;
    end
    first = accept_log.size();
    done = tlast_log.size();
    start = cycle;
    full = -1;
    offered = 0;
    reading = 1'b1;
    fork
      // Offer one block every STREAM_SPACING cycles and keep one waiting at the full port
      while (reading) begin
        if (send_queue.size() < 2) begin
          if (offered < STREAM_DENSE)
            send_records(0, dense[offered % dense.size()], 1);
          else
            send_records(1, offered % case_record_count[1], 1);
          offered++;
        end
        wait_clk(STREAM_SPACING);
      end

      // Wait until a block accepted at the full record port has left
      begin
        while (full < 0 || tlast_log.size() <= done + full) begin
          @(posedge clk);
          #(quarter_ns);
          for (int i = first; i < accept_log.size() && full < 0; i++)
            if (held_log[i])
              full = i - first;
        end

        // Read in the gaps between groups of takes
        // LATENCY changes only at a block's last triangle word. With the record
        // buffer full, each such word frees a credit and a take follows within
        // one gather interval, so no word is written in a long gap between
        // acceptances and a read whose status snapshot falls in it is settled.
        while (reads.size() < STREAM_READS) begin
          count = accept_log.size();
          wait (accept_log.size() > count);
          do begin
            count = accept_log.size();
            wait_clk(STREAM_GAP_CYCLES);
          end while (accept_log.size() != count && held_log[accept_log.size() - 1]);
          if (!held_log[accept_log.size() - 1]) begin
            fail($sformatf("bench: latency stream: the record port opened at block %0d", accept_log.size() - 1 - first));
            break;
          end
          wait_clk(STREAM_READ_CYCLES - STREAM_GAP_CYCLES);
          apb_read(ADDR_LATENCY, data);
          wait_clk(STREAM_SPACING);
          if (accept_log.size() != count) begin
            fail($sformatf("bench: latency stream: a take came within %0d cycles of a group's last one",
                           STREAM_READ_CYCLES));
            break;
          end
          reads.push_back(int'(data[15:0]));
        end
        reading = 1'b0;
        taken = accept_log.size() - first - RECORD_DEPTH;
      end
    join
    wait_drained($sformatf("latency stream of %0d blocks in %0d cycles", offered, cycle - start));
    if (taken > STREAM_DENSE)
      fail($sformatf("bench: latency stream: %0d blocks could have left G1 by the last read, only %0d have triangles",
                     taken, STREAM_DENSE));
    for (int r = 0; r < case_record_count[1]; r++)
      if (block_triangles(1, r) != 0) begin
        fail($sformatf("bench: record %0d of frontend_e4_sparse has triangles", r));
        break;
      end

    // Confirm that the record port stayed shut from the first held record on
    for (int i = first + full; i < accept_log.size(); i++)
      if (!held_log[i]) begin
        fail($sformatf("bench: latency stream: block %0d was accepted at an open record port, after block %0d was held",
                       i - first, full));
        break;
      end

    line = "";
    low = 0;
    high = 0;
    foreach (reads[i]) begin
      line = {line, $sformatf(" %0d", reads[i])};
      if (i == 0 || reads[i] < low)
        low = reads[i];
      if (i == 0 || reads[i] > high)
        high = reads[i];
    end
    $display("latency stream: record port full from block %0d of %0d, LATENCY reads%s", full, offered, line);
    if (reads.size() < STREAM_READS)
      return;
    $display("FIGURE record_to_triangles_stream_cycles %0d", high);
    if (high - low > STREAM_SPREAD)
      fail($sformatf("latency stream: LATENCY reads from %0d to %0d between groups of takes, more than %0d apart", low,
                     high, STREAM_SPREAD));
    if (high <= LATENCY_BOUND)
      fail($sformatf("latency stream: LATENCY reads at most %0d with the record buffer full, within the %0d-cycle bound",
                     high, LATENCY_BOUND));
  endtask

  // Let LATENCY wrap on a block held longer than its 16-bit count
  localparam int WRAP_HOLD_CYCLES = 70000;
  localparam int WRAP_SHUT_CYCLES = 500;
  localparam int WRAP_PLACE = 32;
  localparam int WRAP_WINDOW_LIMIT = 1024;

  // Offer records without triangles until the record port has stayed shut for a while
  task automatic fill_until_shut(int slot, inout int filler);
    int shut;
    int count;
    shut = 0;
    while (shut < WRAP_SHUT_CYCLES) begin
      if (send_queue.size() < 2)
        send_records(slot, (filler++) % case_record_count[slot], 1);
      count = accept_log.size();
      @(posedge clk);
      #(quarter_ns);
      shut = accept_log.size() == count ? shut + 1 : 0;
    end
  endtask

  task automatic check_latency_wrap();
    int held_blocks;
    int place;
    int filler;
    int first;
    int done;
    int target;
    longint hold_start;
    longint release_cycle;
    longint accepted;
    longint take;
    longint low;
    longint high;
    longint offset;
    int triangles;
    int dense;
    logic [31:0] data;

    load_case(0, "frontend_e4");
    load_case(1, "frontend_e4_sparse");
    dense = -1;
    for (int r = 0; r < case_record_count[0] && dense < 0; r++)
      if (case_new_vertices[0][r] == 12 && case_vertices[0][r] == 12)
        dense = r;
    if (dense < 0) begin
      fail("bench: frontend_e4 holds no block with 12 new vertices");
      return;
    end
    triangles = block_triangles(0, dense);
    for (int r = 0; r < case_record_count[1]; r++)
      if (block_triangles(1, r) != 0) begin
        fail($sformatf("bench: record %0d of frontend_e4_sparse has triangles", r));
        break;
      end
    apply_settings(case_settings[0]);

    // Count the records that the pipeline and the record buffer take while the point port is held
    filler = 0;
    first = accept_log.size();
    point_hold = 1'b1;
    fill_until_shut(1, filler);
    held_blocks = accept_log.size() - first;
    point_hold = 1'b0;
    wait_drained($sformatf("latency wrap: %0d records taken with m_axis_tready low", held_blocks));
    if (held_blocks < RECORD_DEPTH) begin
      fail($sformatf("bench: latency wrap: only %0d records taken with m_axis_tready low", held_blocks));
      return;
    end

    // Fill again with the timed block in the middle of the record buffer
    place = held_blocks - WRAP_PLACE;
    first = accept_log.size();
    done = tlast_log.size();
    hold_start = cycle;
    point_hold = 1'b1;
    send_records(1, filler, place);
    filler += place;
    send_records(0, dense, 1);
    fill_until_shut(1, filler);
    if (accept_log.size() <= first + place) begin
      fail("bench: latency wrap: the timed block was not accepted");
      point_hold = 1'b0;
      return;
    end
    accepted = accept_log[first + place];
    $display("latency wrap: block %0d of frontend_e4 accepted at cycle %0d, %0d records behind it", dense, accepted,
             accept_log.size() - first - place - 1);

    // Hold the point port, then let the timed block's take show at the record port
    target = accept_log.size();
    wait_clk(int'(hold_start + longint'(WRAP_HOLD_CYCLES) - cycle));
    if (accept_log.size() != target)
      fail($sformatf("bench: latency wrap: %0d records accepted while the point port was held", accept_log.size() - target));
    release_cycle = cycle;
    point_hold = 1'b0;
    $display("latency wrap: m_axis_tready released at cycle %0d", release_cycle);
    target = first + place + RECORD_DEPTH;
    while (accept_log.size() <= target) begin
      if (send_queue.size() < 2)
        send_records(1, (filler++) % case_record_count[1], 1);
      @(posedge clk);
      #(quarter_ns);
    end
    wait_drained("latency wrap");
    check_counters("latency wrap");
    if (!held_log[target] || accept_log[target] <= release_cycle) begin
      fail("bench: latency wrap: the take of the timed block did not show at the record port");
      return;
    end
    take = accept_log[target] - 1;
    if (take - accepted <= 65536)
      fail($sformatf("bench: latency wrap: the timed block waited only %0d cycles", take - accepted));

    // Check that LATENCY is the wait modulo 2^16 for a last word between its earliest cycle and tlast
    low = take + FIRST_WORD_CYCLES - 1 + triangles - accepted;
    high = tlast_log[done + place] - accepted;
    if (high - low >= WRAP_WINDOW_LIMIT)
      fail($sformatf("bench: latency wrap: the window of %0d cycles is too wide", high - low + 1));
    #150.0;
    apb_read(ADDR_LATENCY, data);
    offset = (longint'(data) - low) % 65536;
    if (offset < 0)
      offset += 65536;
    $display("latency wrap: waited %0d cycles from acceptance to G1, LATENCY reads %0d, %0d to %0d modulo 65536 expected",
             take - accepted, data, low % 65536, high % 65536);
    if (offset > high - low)
      fail($sformatf("latency wrap: LATENCY reads %0d, expected %0d to %0d (%0d to %0d cycles modulo 65536)", data,
                     low % 65536, high % 65536, low, high));
  endtask

  // Measure the sustained workload
  task automatic test_workload();
    int twelve;
    int start;
    int last;
    record_ref_t entry;
    logic [15:0] value;
    real interval;

    read_lanes();
    $display("FIGURE lanes %0d", lanes);

    // Time one 12-vertex block into an idle block
    load_case(0, "e16_twelve");
    twelve = -1;
    for (int r = 0; r < case_record_count[0] && twelve < 0; r++)
      if (case_vertices[0][r] == 12)
        twelve = r;
    if (twelve < 0) begin
      fail("e16_twelve holds no block with 12 vertices");
      twelve = 0;
    end
    apply_settings(case_settings[0]);
    if (twelve > 0)
      run_records(0, 0, twelve);
    entry.slot = 0;
    entry.index = twelve;
    check_latency("latency of one block", '{entry}, 1, value);
    $display("FIGURE record_to_triangles_cycles %0d", value);

    // Measure the rate of blocks without triangles
    load_case(1, "frontend_e4_sparse");
    apply_settings(case_settings[1]);
    accept_log.delete();
    held_log.delete();
    run_records(1, 0, case_record_count[1]);
    check_counters("front-end stream");
    start = case_record_count[1] > 150 ? 100 : case_record_count[1] / 3;
    last = accept_log.size() - 1;
    interval = real'(accept_log[last] - accept_log[start]) / real'(last - start);
    $display("FIGURE empty_block_interval_cycles %0.2f", interval);

    // Measure ray throughput on edge-8 hexagons
    load_case(0, "workload_e8");
    apply_settings(case_settings[0]);
    tlast_log.delete();
    run_records(0, 0, case_record_count[0]);
    check_counters("workload_e8");
    start = tlast_log.size() / 4;
    last = tlast_log.size() * 3 / 4;
    interval = real'(tlast_log[last] - tlast_log[start]) / real'(last - start);
    $display("FIGURE edge8_ray_cycles %0.2f", interval);
    $display("edge-8 ray tests: %0.1f cycles x %0d lanes = %0.0f per block", interval, lanes, interval * lanes);
  endtask

  // Run edge 16 and read IDLE in flight
  task automatic test_e16();
    logic [31:0] data;
    offer_mode = 1;
    run_case("e16_twelve");
    ready_mode = 1;
    apply_settings(shifted(case_settings[0], 16'h8000, 16'h8000, 16'h8000));
    send_records(0, 0, case_record_count[0]);
    wait (blocks_received >= case_record_count[0] + 3);
    apb_read(ADDR_STATUS, data);
    if (expected_queue.size() < 4)
      fail("bench: too few blocks in flight for the IDLE check");
    if (data[1] !== 1'b0)
      fail($sformatf("STATUS reads %08h with %0d blocks in flight", data, expected_queue.size()));
    wait_drained("e16_twelve moved to 8000");
    check_counters("e16_twelve moved to 8000");
  endtask

  // Stall both ports at random
  task automatic test_backpressure();
    offer_mode = 1;
    ready_mode = 1;
    run_case("random_small", 16'(random32()), 16'(random32()), 16'(random32()));
    run_case("workload_e8", 16'(random32()), 16'h0000, 16'h0000);
  endtask

  // Reset the clk side in mid-traffic
  task automatic test_reset_main();
    settings_t second;
    logic [31:0] data;
    load_case(0, "workload_e8");
    apply_settings(shifted(case_settings[0], 16'h0101, 16'h0202, 16'h0303));

    // Run until records wait and points leave
    send_records(0, 0, case_record_count[0]);
    wait (blocks_received >= 8 && accepted_since_reset - sent_since_reset >= 16);

    // Write new origins without APPLY and check that they wait for the reload
    second = shifted(case_settings[0], 16'h7777, 16'h8888, 16'hfff1);
    apb_write(ADDR_ORIGIN_X, {16'h0000, second.origin_x});
    apb_write(ADDR_ORIGIN_Y, {16'h0000, second.origin_y});
    apb_write(ADDR_ORIGIN_Z, {16'h0000, second.origin_z});
    wait (blocks_received >= 12);
    if (send_queue.size() < 8 || accepted_since_reset - sent_since_reset < 8)
      fail("bench: reset_main found no records left in the buffer");
    $display("rst_n asserted with %0d blocks in flight", accepted_since_reset - sent_since_reset);

    // Reset, then offer a fresh frame from the first cycle after the release
    fork
      pulse_rst_n(10);
      begin
        wait (reset_edges >= 2);
        current_settings = second;
        next_settings = second;
        send_records(0, 0, 40);
      end
    join
    apb_expect(ADDR_ORIGIN_X, {16'h0000, second.origin_x});
    wait_drained("after rst_n");
    check_counters("after rst_n");

    // Hold the control side in reset so that the reload must wait
    $display("both resets, control side held");
    fork
      begin
        wait (apb_reset_edges >= 1);
        pulse_rst_n(6);
      end
      pulse_apb_reset(60);
      begin
        wait (reset_edges >= 2);
        hold_closed = 1'b1;
        current_settings = reset_settings();
        next_settings = current_settings;
        send_records(0, 0, 6);
      end
      begin
        wait (apb_reset_edges >= 1);
        wait (apb_presetn === 1'b1);
        hold_closed = 1'b0;
      end
    join
    expect_settings_registers(reset_settings());
    wait_drained("after both resets");
    check_counters("after both resets");
    apb_read(ADDR_LATENCY, data);
    if (data[15:0] == 0)
      fail("LATENCY reads 0 after blocks with triangles");
  endtask

  // Reset the control side in mid-traffic
  task automatic test_reset_apb();
    settings_t moved;
    load_case(0, "workload_e8");
    moved = shifted(case_settings[0], 16'h1234, 16'h0567, 16'h089a);
    apply_settings(moved);
    ready_mode = 1;
    send_records(0, 0, case_record_count[0]);
    wait (blocks_received >= 5 && send_queue.size() >= 10);
    $display("apb_presetn asserted with %0d records still to offer", send_queue.size());
    pulse_apb_reset(6);
    expect_settings_registers(reset_settings());
    apb_expect(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_ID, ID_VALUE);
    if (send_queue.size() == 0)
      fail("bench: every record was accepted before the control reset ended");
    wait_drained("after apb_presetn");
    check_counters("after apb_presetn");

    // Send the reset values and run on
    load_case(1, "random_small");
    apb_write(ADDR_CTRL, 32'h1);
    wait_settings("APPLY after the control reset");
    current_settings = reset_settings();
    next_settings = current_settings;
    run_records(1, 0, 40);
    check_counters("random_small after the control reset");
    test_reset_apb_clk_stopped();
  endtask

  // Reset the control side with clk stopped, in each phase of both handshakes
  // The clk side cannot answer while clk is stopped, so the send written in the
  // first cycle after the reset must stay pending and the status registers must
  // keep their reset values until clk runs again.
  task automatic test_reset_apb_clk_stopped();
    settings_t programmed;
    logic [31:0] data;
    load_case(1, "random_small");
    for (int k = 0; k < 16; k++) begin
      programmed = shifted(case_settings[1], 16'(k * 37 + 1), 16'(k * 11), 16'(k * 3));
      write_settings(programmed);
      fork
        apb_write(ADDR_CTRL, 32'h1);
        begin
          wait (s_axis_tready === 1'b0);
          wait (s_axis_tready === 1'b1);
        end
      join
      current_settings = programmed;
      next_settings = programmed;

      // Stop clk k * 6 cycles after the send was taken
      repeat (k * 6) @(posedge clk);
      @(negedge clk);
      clk_stopped = 1'b1;
      pulse_apb_reset(4);
      apb_write(ADDR_CTRL, 32'h1);
      apb_read(ADDR_CTRL, data);
      if (data !== 32'h1)
        fail($sformatf("clk stopped %0d cycles after a send: CTRL reads %08h after APPLY in the first cycle after apb_presetn", k * 6, data));
      apb_expect(ADDR_STATUS, 32'h0);
      apb_expect(ADDR_LATENCY, 32'h0);
      apb_expect(ADDR_BLOCKS, 32'h0);
      expect_settings_registers(reset_settings());
      clk_stopped = 1'b0;

      // Run on the reset values once the send is taken
      wait_settings($sformatf("APPLY after the control reset with clk stopped at offset %0d", k * 6));
      short_run(1, reset_settings(), 2);
    end
    check_counters("control resets with clk stopped");
  endtask

  // Run a few records on known settings
  task automatic short_run(int slot, settings_t used, int count);
    current_settings = used;
    next_settings = used;
    settings_kind = 0;
    run_records(slot, 0, count);
  endtask

  // Sweep minimum resets over a settings transfer
  task automatic test_reset_min();
    settings_t programmed;
    settings_t previous;
    int slot;

    load_case(0, "workload_e8");
    load_case(1, "frontend_e4_light");

    // Start from minimum resets
    wait_settings("first reload");
    expect_settings_registers(reset_settings());
    short_run(0, reset_settings(), 3);
    check_counters("after the minimum resets");

    // Reset the control side k cycles after APPLY. Only the origin changes, so the clk side may hold either.
    previous = reset_settings();
    for (int k = 0; k <= 12; k++) begin
      programmed = shifted(case_settings[0], 16'(k * 97), 16'(k * 13), 16'(16'hff00 + k));
      write_settings(programmed);
      apb_write(ADDR_CTRL, 32'h1);
      repeat (k) @(posedge apb_pclk);
      pulse_apb_reset(4);
      expect_settings_registers(reset_settings());
      apb_expect(ADDR_CTRL, 32'h0);
      current_settings = previous;
      next_settings = programmed;
      settings_kind = 1;
      switched = 1'b0;
      run_records(0, 0, 2);
      settings_kind = 0;
      apb_write(ADDR_CTRL, 32'h1);
      wait_settings($sformatf("APPLY after the control reset at offset %0d", k));
      short_run(0, reset_settings(), 2);
      previous = reset_settings();
    end
    check_counters("control resets");

    // Reset the clk side k clk cycles, then k control cycles, after APPLY
    for (int k = 0; k <= 25; k++) begin
      slot = k % 2;
      programmed = shifted(case_settings[slot], 16'(k * 31), 16'(k * 7), 16'(k * 1001));
      write_settings(programmed);
      apb_write(ADDR_CTRL, 32'h1);
      if (k <= 12)
        wait_clk(k);
      else
        repeat (k - 13) @(posedge apb_pclk);
      pulse_rst_n(4);
      wait_reload($sformatf("reload after rst_n at offset %0d", k));
      expect_settings_registers(programmed);
      short_run(slot, programmed, slot == 0 ? 3 : 6);
      check_counters($sformatf("rst_n at offset %0d", k));
    end

    // Reset both sides k control cycles after APPLY
    for (int k = 0; k <= 6; k++) begin
      programmed = shifted(case_settings[1], 16'(k * 5), 16'(k * 3), 16'(k));
      write_settings(programmed);
      apb_write(ADDR_CTRL, 32'h1);
      repeat (k) @(posedge apb_pclk);
      fork
        pulse_rst_n(4);
        pulse_apb_reset(4);
      join
      wait_reload($sformatf("reload after both resets at offset %0d", k));
      expect_settings_registers(reset_settings());
      short_run(0, reset_settings(), 2);
      check_counters($sformatf("both resets at offset %0d", k));
    end
  endtask

  // Try every address one bit away from a register
  task automatic check_near_misses();
    logic [11:0] address;
    int count;
    count = 0;
    for (int r = 0; r <= 10; r++) begin
      for (int b = 0; b < 12; b++) begin
        address = 12'(4 * r) ^ (12'h1 << b);
        if (address[1:0] == 2'b00 && address <= ADDR_BLOCKS)
          continue;
        apb_expect(address, 32'h0, '1, 1'b1);
        apb_write(address, ~(32'h1 << b), 1'b1);
        count++;
      end
    end
    $display("%0d addresses next to registers answered with an error", count);
  endtask

  // Check registers, errors and APPLY in flight
  task automatic test_apb();
    logic [11:0] read_only [5];
    logic [11:0] unmapped [6];
    logic [31:0] lanes_value;
    settings_t first;
    settings_t second;
    settings_t third;
    int max_bx;
    int max_by;

    // Read reset values
    apb_expect(ADDR_ID, ID_VALUE);
    apb_read(ADDR_LANES, lanes_value);
    apb_expect(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_STATUS, 32'h3);
    expect_settings_registers(reset_settings());
    apb_expect(ADDR_LATENCY, 32'h0);
    apb_expect(ADDR_BLOCKS, 32'h0);

    // Write read-write fields
    apb_write(ADDR_ORIGIN_X, 32'hffff_ffff);
    apb_expect(ADDR_ORIGIN_X, 32'h0000_ffff);
    apb_write(ADDR_ORIGIN_Y, 32'h5a5a_a5a5);
    apb_expect(ADDR_ORIGIN_Y, 32'h0000_a5a5);
    apb_write(ADDR_ORIGIN_Z, 32'hffff_5a5a);
    apb_expect(ADDR_ORIGIN_Z, 32'h0000_5a5a);
    apb_expect(ADDR_ORIGIN_X, 32'h0000_ffff);
    apb_write(ADDR_LAYER_SIZE, 32'hffff_ffff);
    apb_expect(ADDR_LAYER_SIZE, 32'h0000_7f7f);
    apb_write(ADDR_LAYER_SIZE, 32'h0000_2a55);
    apb_expect(ADDR_LAYER_SIZE, 32'h0000_2a55);
    apb_write(ADDR_BLOCK_EDGE, 32'h0);
    apb_expect(ADDR_BLOCK_EDGE, 32'h0);
    apb_write(ADDR_BLOCK_EDGE, 32'hffff_fffe);
    apb_expect(ADDR_BLOCK_EDGE, 32'h2);
    apb_write(ADDR_BLOCK_EDGE, 32'h3);
    apb_expect(ADDR_BLOCK_EDGE, 32'h2);
    apb_write(ADDR_CTRL, 32'hffff_fffe);
    apb_expect(ADDR_CTRL, 32'h0);
    for (int b = 0; b < 16; b++) begin
      apb_write(ADDR_ORIGIN_X, 32'h1 << b);
      apb_expect(ADDR_ORIGIN_X, 32'h1 << b);
    end

    // Write read-only and unmapped addresses
    read_only = '{ADDR_ID, ADDR_LANES, ADDR_STATUS, ADDR_LATENCY, ADDR_BLOCKS};
    foreach (read_only[i])
      apb_write(read_only[i], 32'hdead_beef, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_LANES, lanes_value);
    apb_expect(ADDR_STATUS, 32'h3);
    apb_expect(ADDR_LATENCY, 32'h0);
    apb_expect(ADDR_BLOCKS, 32'h0);
    unmapped = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC, 12'h016};
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'h0000_0001, 1'b1);
      apb_expect(unmapped[i], 32'h0, '1, 1'b1);
    end
    check_near_misses();
    apb_expect(ADDR_ORIGIN_X, 32'h0000_8000);
    apb_expect(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_BLOCK_EDGE, 32'h2);

    // Hold written settings until APPLY
    load_case(0, "workload_e8");
    first = shifted(case_settings[0], 16'h0010, 16'h0020, 16'h0030);
    apply_settings(first);
    apb_write(ADDR_ORIGIN_X, 32'h0000_4321);
    run_records(0, 0, 4);

    // Send a new origin while records keep coming
    second = shifted(case_settings[0], 16'h0a00, 16'h0b00, 16'h0c00);
    write_settings(second);
    send_records(0, 4, 100);
    wait (blocks_received >= 12);
    next_settings = second;
    settings_kind = 1;
    switched = 1'b0;
    switch_pending = 1'b1;
    fork
      apb_write(ADDR_CTRL, 32'h1);
      begin
        wait (apb_penable === 1'b1);
        @(posedge apb_pclk);
        $display("APPLY written at cycle %0d with %0d blocks in flight", cycle, expected_queue.size());
        #(request_margin_ns);
        settings_kind = 2;
        $display("records from cycle %0d on must take the new origin", cycle);
      end
    join
    apb_expect(ADDR_CTRL, 32'h1);
    wait_settings("APPLY of a new origin in flight");
    wait_drained("origin change in flight");
    if (switch_pending)
      fail("no block used the origin sent while records were in flight");
    current_settings = second;
    settings_kind = 0;
    check_counters("origin change in flight");

    // Send a new edge with edge-8 records queued
    load_case(1, "frontend_e4_light");
    third = shifted(case_settings[1], 16'h0005, 16'h0006, 16'h0007);
    send_records(0, 104, 30);
    wait (send_queue.size() == 0);
    write_settings(third);
    next_settings = third;
    switch_pending = 1'b1;
    apb_write(ADDR_CTRL, 32'h1);
    #(request_margin_ns);
    settings_kind = 2;
    send_records(1, 0, 40);
    apb_expect(ADDR_CTRL, 32'h1);
    wait_settings("APPLY of a new edge in flight");
    wait_drained("edge change in flight");
    if (switch_pending)
      fail("no block used the edge sent while records were in flight");
    current_settings = third;
    settings_kind = 0;
    check_counters("edge change in flight");

    // Raise range errors and clear them with rst_n
    max_bx = 0;
    max_by = 0;
    for (int r = 40; r < 60; r++) begin
      if (int'(case_records[1][r][5:0]) > max_bx)
        max_bx = int'(case_records[1][r][5:0]);
      if (int'(case_records[1][r][11:6]) > max_by)
        max_by = int'(case_records[1][r][11:6]);
    end
    third.width = max_bx;
    apply_settings(third);
    run_records(1, 40, 20);
    check_counters("narrow layer");
    if (!range_error_expected)
      fail("bench: the narrow layer raised no range error");
    third.width = 64;
    apply_settings(third);
    run_records(1, 60, 10);
    check_counters("range error held");
    pulse_rst_n(8);
    wait_reload("reload after rst_n");
    apb_expect(ADDR_STATUS, 32'h3);
    apb_expect(ADDR_BLOCKS, 32'h0);
    apb_expect(ADDR_LATENCY, 32'h0);
    third.height = max_by;
    apply_settings(third);
    run_records(1, 0, 60);
    check_counters("low layer");
    if (!range_error_expected)
      fail("bench: the low layer raised no range error");
    apb_expect(ADDR_LANES, lanes_value);
  endtask

  // Run the selected test
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    quarter_ns = period_ns / 4.0;
    $display("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);
    random_state = random_state ^ 32'(seed * 32'h9e37_79b9);
    current_settings = reset_settings();
    next_settings = current_settings;

    if (test_name == "reset_min") begin
      initial_reset(4, 4);
    end else begin
      initial_reset(16, 4);
      wait_settings("first reload");
    end

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "far": begin
        ready_mode = 1;
        run_case("layer64_far");
        ready_mode = 0;
        run_case("far_rows", 16'h0000, 16'hff00, 16'h0010);
        check_latency_wrap();
      end
      "random": begin
        run_case("divide_e16");
        run_paced_case("deferred_e4", 44, 16'h0321, 16'h0654, 16'h0987);
        offer_mode = 1;
        run_case("angle_e8", 16'h0123, 16'h0456, 16'h0789);
      end
      "e16": test_e16();
      "degenerate": begin
        run_case("degenerate");
        run_case("offset_e4", 16'h0abc, 16'h0def, 16'h0123);
        ready_mode = 1;
        run_case("same_bank", 16'hfffc, 16'h0000, 16'h0004);
      end
      "frontend": begin
        measure_front_end();
        check_front_latency();
        measure_latency_stream();
        offer_mode = 1;
        run_case("frontend_e4", 16'h1234, 16'hfff0, 16'h8001);
        ready_mode = 1;
        run_case("frontend_e4_light");
      end
      "reset_main": test_reset_main();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      "apb": test_apb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (send_queue.size() != 0 || expected_queue.size() != 0)
      fail($sformatf("%0d records unsent and %0d blocks missing at the end", send_queue.size(), expected_queue.size()));
    $display("%0d blocks and %0d beats checked, %0d beats wrong, %0d other errors", blocks_received, beats_received,
             beat_errors, errors - beat_errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
