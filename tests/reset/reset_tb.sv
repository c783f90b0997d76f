// Reset X bench
`timescale 1ns/1ps

module reset_tb;

  // Name the registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BLOCK_EDGE = 12'h010;
  localparam logic [11:0] ADDR_ORIGIN_X = 12'h014;
  localparam logic [11:0] ADDR_ORIGIN_Y = 12'h018;
  localparam logic [11:0] ADDR_ORIGIN_Z = 12'h01C;
  localparam logic [11:0] ADDR_LAYER_SIZE = 12'h020;
  localparam logic [11:0] ADDR_BLOCKS = 12'h028;
  localparam logic [11:0] ADDR_UNMAPPED = 12'hFFC;
  localparam logic [31:0] ID_VALUE = 32'h5452_4331;

  // Reset timing of the specification
  localparam int MINIMUM_RESET_CYCLES = 4;
  localparam int RESET_TAKEN_EDGE = 3;
  localparam int CLEAR_CYCLES = 32;

  // Bound the waits
  localparam int READY_LIMIT = 4000;
  localparam int BLOCK_LIMIT = 4000;
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_BEATS = 16384;

  // Outputs that must never be unknown once the reset is taken
  localparam int S_AXIS_TREADY = 0;
  localparam int M_AXIS_TVALID = 1;
  localparam int M_AXIS_TLAST = 2;
  localparam int M_AXIS_TKEEP = 3;
  localparam int APB_PREADY = 4;
  localparam int APB_PSLVERR = 5;
  localparam int APB_PRDATA = 6;
  localparam int WATCHED_OUTPUTS = 7;

  // Connect the design
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [191:0] m_axis_tdata;
  wire  [23:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  trisoup_recon dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run options
  string label = "rtl";
  string case_dir = "tests/cases";
  string case_name = "layer64_far";
  int reset_cycles = MINIMUM_RESET_CYCLES;
  int apb_reset_cycles = MINIMUM_RESET_CYCLES;
  real limit_us = 20.0;

  initial begin
    void'($value$plusargs("label=%s", label));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    void'($value$plusargs("limit_us=%f", limit_us));
  end

  // Run clk at 0.625 ns and apb_pclk at 10 ns, at an unrelated phase
  initial begin
    forever begin
      #0.312 clk = 1'b1;
      #0.313 clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // Named checks and their results
  bit check_passed [$];

  function automatic void record_check(string name, bit passed, string detail = "");
    string line;
    check_passed.push_back(passed);
    line = {label, passed ? ": pass " : ": FAIL ", name};
    if (detail != "")
      line = {line, ", ", detail};
    $display("%s", line);
  endfunction

  // Phase of the run, for the reports
  string phase = "start";

  function automatic void enter_phase(string name);
    phase = name;
    $display("%s: %0.3f ns, phase %s", label, $realtime, name);
  endfunction

  // Unknown output log
  string output_name [WATCHED_OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
                                   "m_axis_tkeep", "apb_pready", "apb_pslverr", "apb_prdata"};
  int unknown_samples [WATCHED_OUTPUTS];
  realtime first_unknown [WATCHED_OUTPUTS];
  string first_phase [WATCHED_OUTPUTS];
  string first_value [WATCHED_OUTPUTS];
  int known_samples [WATCHED_OUTPUTS];
  bit last_unknown [WATCHED_OUTPUTS];

  function automatic void sample_output(int index, logic [31:0] value, int width);
    logic [31:0] mask;
    bit unknown;
    mask = width == 32 ? '1 : (32'd1 << width) - 32'd1;
    unknown = $isunknown(value & mask);
    if (unknown) begin
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = $realtime;
        first_phase[index] = phase;
        first_value[index] = "";
        for (int bit_index = width - 1; bit_index >= 0; bit_index--)
          first_value[index] = {first_value[index], $sformatf("%b", value[bit_index])};
        $display("%s: %0.3f ns, %s is %s in phase %s", label, $realtime, output_name[index],
                 first_value[index], phase);
      end
      unknown_samples[index]++;
    end else begin
      known_samples[index]++;
      if (last_unknown[index])
        $display("%s: %0.3f ns, %s known again in phase %s", label, $realtime, output_name[index], phase);
    end
    last_unknown[index] = unknown;
  endfunction

  // Value rules
  int tready_early = 0;
  int tvalid_early = 0;
  int pready_early = 0;
  int data_unknown = 0;

  // Count clock edges from time zero, at which both resets are asserted
  int clk_edges = 0;
  int pclk_edges = 0;
  int release_edges = 0;
  bit record_accepted = 1'b0;
  bit apb_started = 1'b0;

  always @(posedge clk) begin
    clk_edges++;
    if (rst_n === 1'b1 && clk_edges > reset_cycles)
      release_edges++;
  end

  always @(posedge apb_pclk)
    pclk_edges++;

  // Check the clk-side outputs in the middle of each cycle
  always @(negedge clk) begin
    if (clk_edges >= RESET_TAKEN_EDGE) begin
      sample_output(S_AXIS_TREADY, 32'(s_axis_tready), 1);
      sample_output(M_AXIS_TVALID, 32'(m_axis_tvalid), 1);
      sample_output(M_AXIS_TLAST, 32'(m_axis_tlast), 1);
      sample_output(M_AXIS_TKEEP, 32'(m_axis_tkeep), 24);
      if (s_axis_tready !== 1'b0 && release_edges <= CLEAR_CYCLES) begin
        if (tready_early == 0)
          $display("%s: %0.3f ns, s_axis_tready is %b %0d cycles after release", label, $realtime,
                   s_axis_tready, release_edges);
        tready_early++;
      end
      if (m_axis_tvalid !== 1'b0 && !record_accepted) begin
        if (tvalid_early == 0)
          $display("%s: %0.3f ns, m_axis_tvalid is %b before any record", label, $realtime, m_axis_tvalid);
        tvalid_early++;
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(kept_bytes(m_axis_tdata, m_axis_tkeep)))
        data_unknown++;
    end
  end

  // Check the APB outputs in the middle of each cycle
  always @(negedge apb_pclk) begin
    if (pclk_edges >= RESET_TAKEN_EDGE) begin
      sample_output(APB_PREADY, 32'(apb_pready), 1);
      sample_output(APB_PSLVERR, 32'(apb_pslverr), 1);
      sample_output(APB_PRDATA, apb_prdata, 32);
      if (apb_pready !== 1'b0 && !apb_started) begin
        if (pready_early == 0)
          $display("%s: %0.3f ns, apb_pready is %b before any access", label, $realtime, apb_pready);
        pready_early++;
      end
    end
  end

  function automatic logic [191:0] kept_bytes(logic [191:0] data, logic [23:0] keep);
    logic [191:0] result;
    for (int index = 0; index < 24; index++)
      result[8*index +: 8] = keep[index] ? data[8*index +: 8] : 8'd0;
    return result;
  endfunction

  // APB accesses
  int apb_errors = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    apb_started = 1'b1;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'd0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 8) begin
      @(negedge apb_pclk);
      waits++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      $display("%s: %0.3f ns, access to %03h got apb_pready %b", label, $realtime, address, apb_pready);
      apb_errors++;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== 1'b0) begin
      $display("%s: %0.3f ns, write to %03h answered apb_pslverr %b", label, $realtime, address, error);
      apb_errors++;
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, 32'd0, data, error);
  endtask

  // Load the case
  logic [255:0] record_file [MAX_RECORDS];
  logic [219:0] beat_file [MAX_BEATS];
  logic [31:0] settings_file [10];
  int expected_beats;

  task automatic load_case();
    string base;
    base = {case_dir, "/", case_name};
    foreach (settings_file[index])
      settings_file[index] = 'x;
    foreach (beat_file[index])
      beat_file[index] = 'x;
    foreach (record_file[index])
      record_file[index] = 'x;
    $readmemh({base, ".cfg.hex"}, settings_file);
    $readmemh({base, ".rec.hex"}, record_file);
    $readmemh({base, ".pts.hex"}, beat_file);
    expected_beats = 0;
    for (int index = 0; index < MAX_BEATS; index++) begin
      if (expected_beats == 0 && beat_file[index][216] === 1'b1)
        expected_beats = index + 1;
    end
    if ($isunknown(settings_file[9]) || $isunknown(record_file[0]) || expected_beats == 0) begin
      record_check($sformatf("case %s loads", case_name), 1'b0, {"from ", base});
      finish_run();
    end
    $display("%s: case %s, first block of %0d beats", label, case_name, expected_beats);
  endtask

  // Watch the point port once the record is offered
  // Beats are taken in the middle of the cycle, so that a netlist's zero-delay
  // flops cannot race the bench at the rising edge. The sink is always ready.
  bit record_offered = 1'b0;
  int beats_seen = 0;
  int beats_wrong = 0;
  bit block_done = 1'b0;

  always @(negedge clk) begin
    if (record_offered && m_axis_tvalid === 1'b1 && m_axis_tready && !block_done) begin
      logic [216:0] expected;
      expected = beat_file[beats_seen][216:0];
      if (beats_seen >= expected_beats || m_axis_tlast !== expected[216] || m_axis_tkeep !== expected[215:192]
          || kept_bytes(m_axis_tdata, m_axis_tkeep) !== kept_bytes(expected[191:0], expected[215:192])) begin
        if (beats_wrong == 0)
          $display("%s: %0.3f ns, beat %0d is %b %h %h, expected %b %h %h", label, $realtime, beats_seen,
                   m_axis_tlast, m_axis_tkeep, m_axis_tdata, expected[216], expected[215:192], expected[191:0]);
        beats_wrong++;
      end
      beats_seen++;
      if (m_axis_tlast === 1'b1)
        block_done = 1'b1;
    end
  end

  // Stop a hung run
  initial begin
    #(limit_us * 1000.0);
    record_check("run ends in time", 1'b0, $sformatf("still busy after %0.1f us in phase %s", limit_us, phase));
    finish_run();
  end

  // Close the run
  function automatic void finish_run();
    int passed;
    int failed;
    $display("%s: unknown samples by output", label);
    for (int index = 0; index < WATCHED_OUTPUTS; index++) begin
      string name;
      name = output_name[index];
      while (name.len() < 14)
        name = {name, " "};
      if (unknown_samples[index] == 0)
        $display("%s:   %s known in all %0d samples", label, name, known_samples[index]);
      else
        $display("%s:   %s unknown in %0d of %0d samples, first at %0.3f ns in phase %s (%s)", label,
                 name, unknown_samples[index], unknown_samples[index] + known_samples[index],
                 first_unknown[index], first_phase[index], first_value[index]);
    end
    for (int index = 0; index < WATCHED_OUTPUTS; index++)
      record_check({output_name[index], " never unknown"}, unknown_samples[index] == 0 && known_samples[index] > 0);
    record_check("s_axis_tready low in reset and for the bitmap clear", tready_early == 0);
    record_check("m_axis_tvalid low until a record is taken", tvalid_early == 0);
    record_check("apb_pready low until the first access", pready_early == 0);
    record_check("point data known where kept", data_unknown == 0);
    $display("%s: scan_out reads %b at the end (test data, not checked)", label, scan_out);
    passed = 0;
    failed = 0;
    foreach (check_passed[index]) begin
      if (check_passed[index])
        passed++;
      else
        failed++;
    end
    $display("%s: %0d passed, %0d failed", label, passed, failed);
    if (failed == 0) begin
      $display("%s: PASS", label);
      $finish;
    end else begin
      $display("%s: FAIL", label);
      $fatal(1, "reset checks failed");
    end
  endfunction

  // Main sequence
  initial begin
    logic [31:0] data;
    logic error;
    int waits;
    bit all_unknown;

    // Confirm every register-driven output starts unknown
    #0.2;
    all_unknown = s_axis_tready === 1'bx && m_axis_tvalid === 1'bx && apb_pready === 1'bx
                  && apb_pslverr === 1'bx && apb_prdata === 32'bx;
    record_check("outputs start unknown", all_unknown,
                 $sformatf("s_axis_tready %b m_axis_tvalid %b apb_pready %b apb_pslverr %b apb_prdata %h",
                           s_axis_tready, m_axis_tvalid, apb_pready, apb_pslverr, apb_prdata));

    // Assert both resets for their minimum length
    enter_phase("reset");
    if (reset_cycles == 0)
      rst_n = 1'b1;
    if (apb_reset_cycles == 0)
      apb_presetn = 1'b1;
    fork
      begin
        if (reset_cycles > 0) begin
          repeat (reset_cycles) @(posedge clk);
          #0.177;
          rst_n = 1'b1;
          $display("%s: %0.3f ns, rst_n released after %0d clk cycles", label, $realtime, reset_cycles);
        end
      end
      begin
        if (apb_reset_cycles > 0) begin
          repeat (apb_reset_cycles) @(posedge apb_pclk);
          #2.5;
          apb_presetn = 1'b1;
          $display("%s: %0.3f ns, apb_presetn released after %0d apb_pclk cycles", label, $realtime,
                   apb_reset_cycles);
        end
      end
    join

    // Wait for the bitmap clear and the settings reload
    enter_phase("clear");
    waits = 0;
    while (s_axis_tready !== 1'b1 && waits < READY_LIMIT) begin
      @(negedge clk);
      waits++;
    end
    record_check("s_axis_tready rises after the clear and reload", s_axis_tready === 1'b1,
                 $sformatf("%0d clk cycles after rst_n", release_edges));

    // Read identification, status and an unmapped address
    enter_phase("registers");
    apb_read(ADDR_ID, data, error);
    record_check("ID reads its value", data === ID_VALUE && error === 1'b0,
                 $sformatf("%h, apb_pslverr %b", data, error));
    apb_read(ADDR_STATUS, data, error);
    record_check("STATUS reads known", !$isunknown(data) && error === 1'b0,
                 $sformatf("%h, apb_pslverr %b", data, error));
    apb_read(ADDR_UNMAPPED, data, error);
    record_check("unmapped read answers an error", data === 32'd0 && error === 1'b1,
                 $sformatf("%h, apb_pslverr %b", data, error));

    // Send the case settings
    enter_phase("settings");
    load_case();
    apb_write(ADDR_BLOCK_EDGE, settings_file[0]);
    apb_write(ADDR_ORIGIN_X, settings_file[1]);
    apb_write(ADDR_ORIGIN_Y, settings_file[2]);
    apb_write(ADDR_ORIGIN_Z, settings_file[3]);
    apb_write(ADDR_LAYER_SIZE, {17'd0, settings_file[5][6:0], 1'b0, settings_file[4][6:0]});
    apb_write(ADDR_CTRL, 32'd1);
    waits = 0;
    do begin
      apb_read(ADDR_CTRL, data, error);
      waits++;
    end while (data !== 32'd0 && waits < 100);
    record_check("settings sent", data === 32'd0 && apb_errors == 0,
                 $sformatf("CTRL %h after %0d polls, %0d APB faults", data, waits, apb_errors));

    // Offer the first record of the case
    enter_phase("record");
    @(negedge clk);
    s_axis_tdata = record_file[0];
    s_axis_tvalid = 1'b1;
    record_offered = 1'b1;
    waits = 0;
    while (s_axis_tready !== 1'b1 && waits < READY_LIMIT) begin
      @(negedge clk);
      waits++;
    end
    record_accepted = s_axis_tready === 1'b1;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    record_check("record accepted", record_accepted, $sformatf("after %0d cycles", waits));

    // Wait for its block on the point port
    waits = 0;
    while (!block_done && waits < BLOCK_LIMIT) begin
      @(posedge clk);
      waits++;
    end
    record_check("block matches the case", block_done && beats_seen == expected_beats && beats_wrong == 0,
                 $sformatf("%0d of %0d beats, %0d wrong", beats_seen, expected_beats, beats_wrong));

    // Run on idle, then read the counts once the status has caught up
    enter_phase("idle");
    repeat (300) @(posedge clk);
    apb_read(ADDR_BLOCKS, data, error);
    record_check("BLOCKS counts one record and one block", data === 32'h0001_0001 && error === 1'b0,
                 $sformatf("%h, apb_pslverr %b", data, error));
    repeat (100) @(posedge clk);
    finish_run();
  end

endmodule
