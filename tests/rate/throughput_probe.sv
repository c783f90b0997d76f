// Empty block throughput probe
`timescale 1ns/1ps

module throughput_probe #(
  parameter int LANES = 6
);

  localparam real CLK_PERIOD = 0.709;
  localparam int STREAM = 300;
  localparam int TIMED = 200;
  localparam int ISOLATED = 2;
  localparam int LANE_CYCLES = 8;
  localparam int REPORT_CYCLES = 4;

  localparam logic [11:0] ADDR_LANES = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BLOCK_EDGE = 12'h010;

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

  // Send the edge and wait for it to be taken
  task automatic set_edge(input int code);
    logic [31:0] data;
    int tries;
    apb_write(ADDR_BLOCK_EDGE, 32'(code));
    apb_write(ADDR_CTRL, 32'd1);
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
    apb_read(ADDR_BLOCK_EDGE, data);
    if (data !== 32'(code))
      fail($sformatf("BLOCK_EDGE reads %0d after writing %0d", data, code));
    wait (s_axis_tready === 1'b1);
  endtask

  // Records of blocks without triangles
  logic [31:0] case_config [10];
  logic [255:0] records [STREAM];

  task automatic load_records(input string directory);
    foreach (case_config[i])
      case_config[i] = 'x;
    $readmemh({directory, "/frontend_e4_sparse.cfg.hex"}, case_config);
    $readmemh({directory, "/frontend_e4_sparse.rec.hex"}, records);
    if (case_config[6] !== 32'(STREAM) || case_config[8] !== 32'd0 || $isunknown(records[STREAM - 1]))
      fail($sformatf("frontend_e4_sparse in %s is missing or not %0d blocks without triangles", directory, STREAM));
  endtask

  // Count cycles and check the point port
  // Every block here leaves as one beat without points, so each beat must be a lone tlast.
  longint cycle = 0;
  longint tlast_cycle [STREAM];
  int blocks_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (m_axis_tlast !== 1'b1 || m_axis_tkeep !== '0)
        fail($sformatf("beat with last %b keep %06h, expected a lone empty beat", m_axis_tlast, m_axis_tkeep));
      if (blocks_seen < STREAM)
        tlast_cycle[blocks_seen] = cycle;
      blocks_seen++;
    end
  end

  // Watch the last tile, the full report and the free half inside the design
  longint last_tile_cycle [2] = '{-1, -1};
  longint report_cycle [2] = '{-1, -1};
  longint free_cycle [2] = '{-1, -1};
  logic [1:0] free_before = 2'b00;

  always @(posedge clk) begin
    if (dut.u_ray_array.pop_set === 1'b1 && dut.u_ray_array.set0.last === 1'b1) begin
      last_tile_cycle[dut.u_ray_array.tile_half] = cycle;
      report_cycle[dut.u_ray_array.tile_half] = -1;
      free_cycle[dut.u_ray_array.tile_half] = -1;
    end
    if (dut.full_valid === 1'b1)
      report_cycle[dut.full_half] = cycle;
    for (int h = 0; h < 2; h++)
      if (dut.half_free[h] === 1'b1 && free_before[h] !== 1'b1 && report_cycle[h] >= 0)
        free_cycle[h] = cycle;
    free_before = dut.half_free;
  end

  // Offer records from the first, at full rate
  task automatic offer(input int first, input int count);
    int offered;
    offered = 0;
    @(negedge clk);
    while (offered < count) begin
      s_axis_tdata = records[first + offered];
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      if (s_axis_tready === 1'b1)
        offered++;
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_blocks(input int count, input int limit);
    for (int k = 0; k < limit && blocks_seen < count; k++)
      @(posedge clk);
    repeat (100) @(posedge clk);
    if (blocks_seen != count)
      fail($sformatf("%0d blocks came out, expected %0d", blocks_seen, count));
  endtask

  // Figures by edge code
  real interval [3];
  int from_report [3];
  int from_last_tile [3];

  // Time isolated blocks, one in each half
  task automatic time_isolated(input int code);
    int words;
    int edge_size;
    int report_delay;
    int report_free;
    int tile_free;
    int half;
    edge_size = 4 << code;
    words = code == 2 ? 16 : code == 1 ? 2 : 1;
    from_report[code] = -1;
    from_last_tile[code] = -1;
    for (int k = 0; k < ISOLATED; k++) begin
      half = dut.u_ray_array.next_half;
      blocks_seen = 0;
      offer(k, 1);
      wait_blocks(1, 2000);
      if (last_tile_cycle[half] < 0 || report_cycle[half] < 0 || free_cycle[half] < 0) begin
        fail($sformatf("edge %0d: half %0d saw last tile %0d, report %0d, free %0d", edge_size, half,
                       last_tile_cycle[half], report_cycle[half], free_cycle[half]));
        continue;
      end
      report_delay = int'(report_cycle[half] - last_tile_cycle[half]);
      report_free = int'(free_cycle[half] - report_cycle[half]);
      tile_free = int'(free_cycle[half] - last_tile_cycle[half]);
      $display("throughput_probe: edge %0d, isolated block in half %0d: report %0d cycles after the last tile, half free %0d after the report and %0d after the last tile",
               edge_size, half, report_delay, report_free, tile_free);

      // Hold both halves to the scan's rule
      // The scan starts the cycle after the report and reads a word every three cycles, and the
      // half is free two cycles after the last read.
      if (report_free != 3 * words + 1)
        fail($sformatf("edge %0d: half free %0d cycles after the report, the scan's rule gives %0d",
                       edge_size, report_free, 3 * words + 1));
      if (report_delay != LANE_CYCLES + REPORT_CYCLES)
        fail($sformatf("edge %0d: report %0d cycles after the last tile, expected %0d in the lanes and %0d in the hit merge",
                       edge_size, report_delay, LANE_CYCLES, REPORT_CYCLES));
      if (k > 0 && (report_free != from_report[code] || tile_free != from_last_tile[code]))
        fail($sformatf("edge %0d: the halves differ, %0d and %0d after the report", edge_size,
                       from_report[code], report_free));
      from_report[code] = report_free;
      from_last_tile[code] = tile_free;
    end
  endtask

  // Time a stream of blocks without triangles
  task automatic time_stream(input int code);
    int edge_size;
    int words;
    real rule;
    edge_size = 4 << code;
    words = code == 2 ? 16 : code == 1 ? 2 : 1;
    blocks_seen = 0;
    offer(0, STREAM);
    wait_blocks(STREAM, STREAM * 200);
    if (blocks_seen != STREAM) begin
      interval[code] = -1.0;
      return;
    end
    interval[code] = real'(tlast_cycle[STREAM - 1] - tlast_cycle[STREAM - 1 - TIMED]) / TIMED;

    // Hold the interval to the stream rule with R = 1
    // The credits pass four blocks in 21 cycles, the scan takes 3 * W cycles a half, and two blocks
    // share a half every C cycles.
    rule = 21.0 / 4.0;
    if (3.0 * words > rule)
      rule = 3.0 * words;
    if (from_last_tile[code] / 2.0 > rule)
      rule = from_last_tile[code] / 2.0;
    $display("throughput_probe: edge %0d, %0d blocks at full rate: point port interval %0.2f cycles over the last %0d, rule %0.2f",
             edge_size, STREAM, interval[code], TIMED, rule);
    if (interval[code] > rule + 0.005 || interval[code] < rule - 0.005)
      fail($sformatf("edge %0d: interval %0.2f cycles, the stream rule gives %0.2f", edge_size, interval[code], rule));
  endtask

  // Tests
  string case_dir = "tests/cases";
  logic [31:0] data;

  initial begin
    void'($value$plusargs("case_dir=%s", case_dir));
    load_records(case_dir);
    if (errors != 0) begin
      $display("BENCH FAIL: no records");
      $finish;
    end

    // Release the resets and wait for the reload
    repeat (6) @(posedge apb_pclk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    apb_read(ADDR_LANES, data);
    if (data !== 32'(LANES))
      fail($sformatf("LANES reads %0d", data));
    $display("throughput_probe: resets released, %0d lanes", LANES);

    for (int code = 0; code < 3; code++) begin
      set_edge(code);
      time_isolated(code);
      time_stream(code);
    end

    // Print the figures
    $display("throughput_probe: figures at %0d lanes, in cycles", LANES);
    $display("throughput_probe:   edge  interval  half free after report  after last tile");
    for (int code = 0; code < 3; code++)
      $display("throughput_probe:   %4d  %8.2f  %22d  %15d", 4 << code, interval[code], from_report[code],
               from_last_tile[code]);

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
