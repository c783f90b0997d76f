// Dense block rate testbench
`timescale 1ns/1ps

module rate_tb #(
  parameter int LANES = 6,
  parameter int EDGE = 8
);

  localparam real CLK_PERIOD = 0.709;
  localparam int COPIES = 16;
  localparam int TIMED = 10;
  localparam int MAX_BEATS = 2048;
  localparam int EDGE_CODE = EDGE == 16 ? 2 : EDGE == 8 ? 1 : 0;

  localparam logic [11:0] ADDR_LANES = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BLOCK_EDGE = 12'h010;
  localparam logic [11:0] ADDR_BLOCKS = 12'h028;

  // Design ports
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
  logic m_axis_tready = 1'b1;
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

  trisoup_recon #(.LANES(LANES)) dut (.*);

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.217;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $error("%s", message);
  endfunction

  // APB transfers
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    do
      @(posedge apb_pclk);
    while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0)
      fail($sformatf("APB access to %03h answered with an error", address));
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0, data);
  endtask

  // Wait for the send to be taken
  task automatic wait_settings();
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      apb_read(ADDR_CTRL, data);
      tries++;
    end while (data[0] !== 1'b0 && tries < 100);
    if (data[0] !== 1'b0)
      fail("CTRL.APPLY still reads 1 after 100 reads");
    repeat (12) @(posedge apb_pclk);
    apb_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS %h after APPLY, settings not valid", data));
  endtask

  // Case store
  logic [31:0] case_config [5];
  logic [255:0] records [COPIES];
  logic [219:0] beats [MAX_BEATS];
  int triangles;
  int points;
  int record_count;
  int beat_count;

  task automatic load_case(input string directory, input string name);
    foreach (case_config[i])
      case_config[i] = 'x;
    $readmemh({directory, "/", name, ".cfg.hex"}, case_config);
    $readmemh({directory, "/", name, ".rec.hex"}, records);
    $readmemh({directory, "/", name, ".pts.hex"}, beats);
    triangles = int'(case_config[1]);
    points = int'(case_config[2]);
    record_count = int'(case_config[3]);
    beat_count = int'(case_config[4]);
    if ($isunknown(case_config[4]) || case_config[0] !== 32'(EDGE_CODE) || record_count != COPIES
        || beat_count > MAX_BEATS)
      fail($sformatf("case %s is missing or not an edge-%0d case of %0d records", name, EDGE, COPIES));
  endtask

  // Count cycles and watch the point port
  longint cycle = 0;
  longint tlast_cycle [COPIES];
  int beats_seen = 0;
  int blocks_seen = 0;
  int points_seen = 0;
  int beat_errors = 0;
  bit watching = 1'b0;
  int half_waits = 0;
  int merge_stalls = 0;

  function automatic logic [191:0] kept(input logic [191:0] data, input logic [23:0] keep);
    logic [191:0] result;
    for (int i = 0; i < 24; i++)
      result[8 * i +: 8] = keep[i] ? data[8 * i +: 8] : 8'h00;
    return result;
  endfunction

  // Count the cycles in which the array holds a tile for a free half or for the hit merge
  always @(posedge clk) begin
    if (watching && dut.u_ray_array.set_count != 2'd0) begin
      if (dut.u_ray_array.block_start && !dut.half_free[dut.u_ray_array.next_half])
        half_waits++;
      if (dut.merge_stall)
        merge_stalls++;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (watching && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (beats_seen >= beat_count) begin
        fail($sformatf("beat %0d beyond the %0d of the case", beats_seen, beat_count));
      end else if (m_axis_tlast !== beats[beats_seen][216] || m_axis_tkeep !== beats[beats_seen][215:192]
                   || kept(m_axis_tdata, m_axis_tkeep) !== kept(beats[beats_seen][191:0], beats[beats_seen][215:192])) begin
        beat_errors++;
        if (beat_errors <= 5)
          fail($sformatf("beat %0d of block %0d: last %b keep %06h data %048h, expected last %b keep %06h data %048h",
                         beats_seen, blocks_seen, m_axis_tlast, m_axis_tkeep, kept(m_axis_tdata, m_axis_tkeep),
                         beats[beats_seen][216], beats[beats_seen][215:192],
                         kept(beats[beats_seen][191:0], beats[beats_seen][215:192])));
      end
      for (int p = 0; p < 4; p++)
        if (m_axis_tkeep[6 * p +: 6] == 6'h3f)
          points_seen++;
      beats_seen++;
      if (m_axis_tlast === 1'b1) begin
        if (blocks_seen < COPIES)
          tlast_cycle[blocks_seen] = cycle;
        blocks_seen++;
      end
    end
  end

  // Run one case
  task automatic run_case(input string directory, input string name);
    int bound;
    int limit;
    int offered;
    longint span;
    longint shortest;
    longint longest;
    real spacing;
    int errors_before;

    errors_before = errors;
    load_case(directory, name);
    if (errors != errors_before)
      return;
    bound = 3 * EDGE * EDGE * triangles / LANES;
    beats_seen = 0;
    blocks_seen = 0;
    points_seen = 0;
    beat_errors = 0;
    half_waits = 0;
    merge_stalls = 0;
    watching = 1'b1;
    $display("rate_tb: %s at %0d lanes, %0d triangles and %0d points a block, bound %0d cycles",
             name, LANES, triangles, points, bound);

    // Offer the records back to back
    offered = 0;
    @(negedge clk);
    while (offered < COPIES) begin
      s_axis_tdata = records[offered];
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      if (s_axis_tready === 1'b1)
        offered++;
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;

    // Wait for every block, at four times the bound at most
    limit = COPIES * bound * 4 + 2000;
    for (int k = 0; k < limit && blocks_seen < COPIES; k++)
      @(posedge clk);
    repeat (20) @(posedge clk);
    watching = 1'b0;

    if (blocks_seen != COPIES || beats_seen != beat_count || points_seen != COPIES * points) begin
      fail($sformatf("%s: %0d blocks, %0d beats and %0d points came out, expected %0d, %0d and %0d",
                     name, blocks_seen, beats_seen, points_seen, COPIES, beat_count, COPIES * points));
      return;
    end
    if (beat_errors != 0)
      fail($sformatf("%s: %0d beats differ from the model", name, beat_errors));

    // Time the last ten blocks
    span = tlast_cycle[COPIES - 1] - tlast_cycle[COPIES - 1 - TIMED];
    shortest = span;
    longest = 0;
    for (int b = COPIES - TIMED; b < COPIES; b++) begin
      longint interval;
      interval = tlast_cycle[b] - tlast_cycle[b - 1];
      if (interval < shortest)
        shortest = interval;
      if (interval > longest)
        longest = interval;
    end
    spacing = real'(span) / TIMED;
    $display("rate_tb: %s at %0d lanes: tlast spacing %0.1f cycles (intervals %0d to %0d), bound %0d, %0d points",
             name, LANES, spacing, shortest, longest, bound, points_seen);
    $display("rate_tb: %s at %0d lanes: array held %0d cycles by the hit merge and %0d for a free half",
             name, LANES, merge_stalls, half_waits);
    if (span > longint'(bound) * TIMED)
      fail($sformatf("%s at %0d lanes: tlast spacing %0.1f cycles over the last %0d blocks, above %0d",
                     name, LANES, spacing, TIMED, bound));
  endtask

  // Tests
  string case_dir = "build/rate_sim/cases";
  string case_names [$];
  logic [31:0] data;

  initial begin
    void'($value$plusargs("case_dir=%s", case_dir));

    // Release the resets and wait for the reload
    repeat (6) @(posedge apb_pclk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("rate_tb: resets released, %0d lanes", LANES);
    apb_read(ADDR_LANES, data);
    if (data !== 32'(LANES))
      fail($sformatf("LANES reads %0d", data));

    // Program the edge
    if (EDGE == 16)
      case_names = '{"shape_e16"};
    else if (EDGE == 8)
      case_names = '{"shape_a", "shape_b", "four_triangles"};
    else
      fail($sformatf("no cases at edge %0d", EDGE));
    apb_write(ADDR_BLOCK_EDGE, 32'(EDGE_CODE));
    apb_write(ADDR_CTRL, 32'd1);
    wait_settings();
    apb_read(ADDR_BLOCK_EDGE, data);
    if (data !== 32'(EDGE_CODE))
      fail($sformatf("BLOCK_EDGE reads %0d", data));
    wait (s_axis_tready === 1'b1);
    $display("rate_tb: edge %0d in force", EDGE);

    foreach (case_names[c])
      run_case(case_dir, case_names[c]);

    // Check the block counters
    repeat (20) @(posedge apb_pclk);
    apb_read(ADDR_BLOCKS, data);
    if (data !== {16'(case_names.size() * COPIES), 16'(case_names.size() * COPIES)})
      fail($sformatf("BLOCKS reads %h, expected %0d accepted and sent", data, case_names.size() * COPIES));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
