// Control domain testbench
`timescale 1ns/1ps

module control_tb;

  localparam real CLK_PERIOD = 0.625;
  localparam real APB_PERIOD = 10.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic test_mode = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // APB bus
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // Pipeline side
  logic        accepted = 1'b0;
  logic [5:0]  accepted_bx = 6'd0;
  logic [5:0]  accepted_by = 6'd0;
  logic        block_sent = 1'b0;
  logic        latency_valid = 1'b0;
  logic [15:0] latency = 16'd0;
  logic        clear_done = 1'b0;

  // Design wiring
  logic        apb_clk;
  logic        rst;
  logic        apb_rst;
  logic        send_request;
  logic        send_acknowledge;
  logic        reload_request;
  logic [63:0] settings_hold;
  logic        status_request;
  logic        status_acknowledge;
  logic [50:0] status_hold;
  logic        accept_enable;
  logic [15:0] cycle_count;
  logic [1:0]  edge_code;
  logic [15:0] origin_x;
  logic [15:0] origin_y;
  logic [15:0] origin_z;

  clock_mux u_apb_clock_mux (
    .clk_func    (apb_pclk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (apb_clk)
  );

  reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .reset_n   (apb_presetn),
    .test_mode (test_mode),
    .reset     (apb_rst)
  );

  apb_regs u_apb_regs (
    .clk                (apb_clk),
    .rst                (apb_rst),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .lane_count         (8'd16),
    .send_request       (send_request),
    .send_acknowledge   (send_acknowledge),
    .reload_request     (reload_request),
    .settings_hold      (settings_hold),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_hold        (status_hold)
  );

  control u_control (
    .clk                (clk),
    .rst                (rst),
    .send_request       (send_request),
    .send_acknowledge   (send_acknowledge),
    .reload_request     (reload_request),
    .settings_hold      (settings_hold),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_hold        (status_hold),
    .accepted           (accepted),
    .accepted_bx        (accepted_bx),
    .accepted_by        (accepted_by),
    .block_sent         (block_sent),
    .latency_valid      (latency_valid),
    .latency            (latency),
    .clear_done         (clear_done),
    .accept_enable      (accept_enable),
    .cycle_count        (cycle_count),
    .edge_code          (edge_code),
    .origin_x           (origin_x),
    .origin_y           (origin_y),
    .origin_z           (origin_z)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // Settings sets, packed as {height, width, z, y, x, edge}
  typedef logic [63:0] settings_t;

  function automatic settings_t pack(input logic [1:0] edge_value, input logic [15:0] x, input logic [15:0] y,
                                     input logic [15:0] z, input logic [6:0] width, input logic [6:0] height);
    return {height, width, z, y, x, edge_value};
  endfunction

  localparam settings_t DEFAULTS = {7'h40, 7'h40, 16'd0, 16'd0, 16'd0, 2'd1};

  settings_t legal[$];
  settings_t programmed;

  function automatic settings_t copy_now();
    return {u_control.layer_height, u_control.layer_width, origin_z, origin_y, origin_x, edge_code};
  endfunction

  function automatic bit is_legal(input settings_t value);
    foreach (legal[i]) begin
      if (legal[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Pipeline model: registered ready, accepted one cycle after the handshake
  int pipe_latency = 40;
  logic offer = 1'b0;
  logic offer_random = 1'b0;
  logic ready_model = 1'b0;
  logic [5:0] offer_bx = 6'd0;
  logic [5:0] offer_by = 6'd0;
  int due[$];
  int cycle = 0;
  int total_accepted = 0;
  int total_sent = 0;
  logic [15:0] next_latency = 16'd0;
  int reset_cycles = 0;
  logic sink_ready = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    latency_valid <= 1'b0;
    block_sent <= 1'b0;
    if (rst) begin
      ready_model <= 1'b0;
      accepted <= 1'b0;
      due.delete();
      clear_done <= 1'b0;
      reset_cycles <= 0;
    end else begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles == 32) begin
        clear_done <= 1'b1;
      end
      ready_model <= accept_enable;
      accepted <= ready_model && offer;
      if (offer_random) begin
        offer <= $urandom_range(3) == 0;
      end
      if (ready_model && offer) begin
        accepted_bx <= offer_bx;
        accepted_by <= offer_by;
        due.push_back(cycle + pipe_latency);
        total_accepted <= total_accepted + 1;
      end
      if (sink_ready && due.size() > 0 && due[0] <= cycle) begin
        void'(due.pop_front());
        block_sent <= 1'b1;
        total_sent <= total_sent + 1;
        latency_valid <= 1'b1;
        latency <= next_latency;
        next_latency <= next_latency + 16'd3;
      end
    end
  end

  // Check the settings copy on every clk edge
  settings_t copy_before;
  logic take_before = 1'b0;
  logic rst_before = 1'b1;

  always @(posedge clk) begin
    if (copy_now() !== copy_before && !take_before && !rst_before) begin
      fail($sformatf("settings copy changed outside a take: %h to %h", copy_before, copy_now()));
    end
    if (take_before && !is_legal(copy_now())) begin
      fail($sformatf("settings copy %h is none of the programmed sets", copy_now()));
    end
    if (accept_enable && (!u_control.settings_valid || !clear_done)) begin
      fail("accept_enable high without valid settings or a cleared bitmap");
    end
    copy_before <= copy_now();
    take_before <= u_control.settings_take;
    rst_before <= rst;
  end

  // Check the blocks-in-flight rule for settings changes
  always @(posedge clk) begin
    if (!rst && u_control.settings_take && (due.size() != 0 || accepted || (ready_model && offer))) begin
      fail("send taken while a block is in flight");
    end
  end

  // Watch the reload after rst_n
  // Count the cycles in which accept_enable is high while the copy differs
  // from the registers as they stood at the reset, and print every take.
  settings_t reload_expected;
  logic reload_watch = 1'b0;
  int early_cycles = 0;
  int reload_takes = 0;

  always @(posedge clk) begin
    if (reload_watch && !rst && accept_enable && copy_now() !== reload_expected) begin
      early_cycles++;
    end
    if (reload_watch && !rst && u_control.settings_take) begin
      reload_takes++;
      $display("control_tb:   take %0d cycles after rst_n: edge code %0d, origin_x %h", reset_cycles,
               settings_hold[1:0], settings_hold[17:2]);
    end
  end

  // Check ports one edge into reset
  logic apb_rst_before = 1'b0;

  always @(posedge apb_clk) begin
    if (apb_rst && apb_rst_before && pready !== 1'b0) begin
      fail("pready high during APB reset");
    end
    apb_rst_before <= apb_rst;
  end

  // APB transfers
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(posedge apb_pclk);
    #0.5;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge apb_pclk);
    #0.5;
    penable = 1'b1;
    do begin
      @(posedge apb_pclk);
    end while (pready !== 1'b1);
    read_data = prdata;
    error = pslverr;
    #0.5;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== expect_error) begin
      fail($sformatf("write %03h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic expect_error = 1'b0);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error !== expect_error) begin
      fail($sformatf("read %03h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic expect_error = 1'b0);
    logic [31:0] data;
    apb_read(address, data, expect_error);
    if (data !== expected) begin
      fail($sformatf("read %03h: %h, expected %h", address, data, expected));
    end
  endtask

  // Program a full settings set without applying it
  task automatic program_settings(input settings_t value);
    apb_write(12'h010, {30'd0, value[1:0]});
    apb_write(12'h014, {16'd0, value[17:2]});
    apb_write(12'h018, {16'd0, value[33:18]});
    apb_write(12'h01C, {16'd0, value[49:34]});
    apb_write(12'h020, {17'd0, value[63:57], 1'b0, value[56:50]});
    legal.push_back(value);
    programmed = value;
  endtask

  // Wait until the clk side holds valid settings and APPLY reads 0
  task automatic wait_settled(input string what);
    logic [31:0] data;
    int tries = 0;

    // Let a status captured before a reset age out
    repeat (12) @(posedge apb_pclk);
    do begin
      apb_read(12'h008, data);
      tries++;
    end while (data[0] !== 1'b0 && tries < 200);
    tries = 0;
    do begin
      apb_read(12'h00C, data);
      tries++;
    end while (data[0] !== 1'b1 && tries < 200);
    if (tries >= 200) begin
      fail($sformatf("%s: settings never became valid", what));
    end
  endtask

  task automatic expect_copy(input settings_t expected, input string what);
    if (!u_control.settings_valid) begin
      fail($sformatf("%s: settings copy not valid", what));
    end else if (copy_now() !== expected) begin
      fail($sformatf("%s: settings copy %h, expected %h", what, copy_now(), expected));
    end
  endtask

  task automatic pulse_rst_n(input int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_presetn(input int cycles);
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
  endtask

  function automatic settings_t make_set(input int seed);
    return pack(2'(seed % 3), 16'(16'h1000 + seed * 7), 16'(16'h2000 + seed * 11), 16'(16'h3000 + seed * 13),
                7'(20 + seed % 60), 7'(21 + seed % 60));
  endfunction

  // Tests
  localparam int RESET_LENGTHS [8] = '{4, 7, 10, 13, 16, 19, 22, 23};
  localparam int RESET_PHASES [8] = '{0, 9, 3, 12, 6, 15, 1, 10};
  logic [31:0] data;
  settings_t previous;
  int count_before;

  initial begin
    legal.push_back(DEFAULTS);

    // Release both resets together
    $display("control_tb: both resets from power-up");
    repeat (8) @(posedge apb_pclk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    wait_settled("power-up");
    expect_copy(DEFAULTS, "power-up reload");

    // Read reset values
    $display("control_tb: reset values");
    apb_expect(12'h000, 32'h5452_4331);
    apb_expect(12'h004, 32'd16);
    apb_expect(12'h008, 32'd0);
    apb_expect(12'h010, 32'd1);
    apb_expect(12'h014, 32'd0);
    apb_expect(12'h018, 32'd0);
    apb_expect(12'h01C, 32'd0);
    apb_expect(12'h020, 32'h0000_4040);
    apb_expect(12'h024, 32'd0);
    apb_expect(12'h028, 32'd0);
    apb_expect(12'h00C, 32'd3);

    // Write and read back every RW register
    $display("control_tb: register writes");
    apb_write(12'h010, 32'hFFFF_FFF2);
    apb_expect(12'h010, 32'd2);
    apb_write(12'h010, 32'd3);
    apb_expect(12'h010, 32'd2);
    apb_write(12'h010, 32'd0);
    apb_expect(12'h010, 32'd0);
    apb_write(12'h014, 32'hABCD_1234);
    apb_expect(12'h014, 32'h0000_1234);
    apb_write(12'h018, 32'h0000_BEEF);
    apb_expect(12'h018, 32'h0000_BEEF);
    apb_write(12'h01C, 32'h0001_8001);
    apb_expect(12'h01C, 32'h0000_8001);
    apb_write(12'h020, 32'hFFFF_FFFF);
    apb_expect(12'h020, 32'h0000_7F7F);
    apb_write(12'h008, 32'd0);
    apb_expect(12'h008, 32'd0);
    expect_copy(DEFAULTS, "writes without APPLY");

    // Refuse read-only and unmapped addresses
    $display("control_tb: read-only and unmapped addresses");
    apb_write(12'h000, 32'd0, 1'b1);
    apb_write(12'h004, 32'd0, 1'b1);
    apb_write(12'h00C, 32'd0, 1'b1);
    apb_write(12'h024, 32'd0, 1'b1);
    apb_write(12'h028, 32'd0, 1'b1);
    apb_write(12'h02C, 32'd5, 1'b1);
    apb_write(12'h011, 32'd2, 1'b1);
    apb_expect(12'h000, 32'h5452_4331);
    apb_expect(12'h004, 32'd16);
    apb_expect(12'h010, 32'd0);
    apb_expect(12'h02C, 32'd0, 1'b1);
    apb_expect(12'h001, 32'd0, 1'b1);
    apb_expect(12'hFFC, 32'd0, 1'b1);

    // Send with APPLY
    $display("control_tb: APPLY");
    program_settings(make_set(1));
    apb_write(12'h008, 32'd1);
    apb_read(12'h008, data);
    if (data[0] !== 1'b1) begin
      fail("CTRL.APPLY reads 0 right after the write");
    end
    wait_settled("APPLY");
    expect_copy(make_set(1), "APPLY");

    // Send with APPLY while records flow
    $display("control_tb: APPLY with traffic");
    offer = 1'b1;
    repeat (200) @(posedge clk);
    program_settings(make_set(2));
    count_before = total_accepted;
    apb_write(12'h008, 32'd1);
    wait_settled("APPLY with traffic");
    expect_copy(make_set(2), "APPLY with traffic");
    repeat (200) @(posedge clk);
    if (total_accepted <= count_before) begin
      fail("no record accepted around the APPLY");
    end
    offer = 1'b0;
    repeat (pipe_latency + 10) @(posedge clk);

    // Send twice back to back
    $display("control_tb: APPLY during a send");
    program_settings(make_set(5));
    apb_write(12'h008, 32'd1);
    previous = make_set(5);
    previous[17:2] = 16'h5A5A;
    legal.push_back(previous);
    apb_write(12'h014, {16'd0, previous[17:2]});
    apb_write(12'h008, 32'd1);
    wait_settled("APPLY during a send");
    expect_copy(previous, "APPLY during a send");

    // Send while short blocks come and go
    $display("control_tb: APPLY with sparse records");
    pipe_latency = 3;
    offer_random = 1'b1;
    for (int k = 0; k < 40; k++) begin
      program_settings(make_set(200 + k));
      apb_write(12'h008, 32'd1);
      wait_settled("APPLY with sparse records");
      expect_copy(make_set(200 + k), "APPLY with sparse records");
    end
    offer_random = 1'b0;
    @(posedge clk);
    #0.1;
    offer = 1'b0;
    pipe_latency = 40;
    repeat (pipe_latency + 10) @(posedge clk);

    // Check status counters, latency and idle
    $display("control_tb: status");
    repeat (10) @(posedge apb_pclk);
    apb_expect(12'h028, {16'(total_sent), 16'(total_accepted)});
    apb_expect(12'h024, {16'd0, 16'(next_latency - 16'd3)});
    apb_expect(12'h00C, 32'd3);

    // Flag a record outside the layer
    $display("control_tb: range error");
    program_settings(make_set(2));
    apb_write(12'h008, 32'd1);
    wait_settled("range error");
    offer_bx = 6'd19;
    offer_by = 6'd3;
    offer = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #0.1;
    offer = 1'b0;
    repeat (pipe_latency + 10) @(posedge clk);
    repeat (10) @(posedge apb_pclk);
    apb_expect(12'h00C, 32'd3);
    offer_bx = 6'd22;
    offer = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    offer = 1'b0;
    repeat (pipe_latency + 10) @(posedge clk);
    repeat (10) @(posedge apb_pclk);
    apb_expect(12'h00C, 32'd7);
    offer_bx = 6'd0;
    offer_by = 6'd0;

    // Reset the clk side alone, then reload by itself
    $display("control_tb: rst_n alone");
    offer = 1'b1;
    repeat (100) @(posedge clk);
    program_settings(make_set(3));
    pulse_rst_n(4);
    @(posedge clk);
    if (u_control.settings_valid || accept_enable) begin
      fail("settings still valid after rst_n");
    end
    wait_settled("rst_n alone");
    expect_copy(make_set(3), "reload after rst_n");
    apb_read(12'h00C, data);
    if (data[2:0] !== 3'b001) begin
      fail($sformatf("STATUS %h after rst_n with records flowing, expected valid, busy, no range error", data));
    end

    // Reset the APB side alone
    $display("control_tb: apb_presetn alone");
    previous = copy_now();
    count_before = total_accepted;
    pulse_apb_presetn(4);
    apb_expect(12'h010, 32'd1);
    apb_expect(12'h020, 32'h0000_4040);
    repeat (100) @(posedge clk);
    if (total_accepted <= count_before) begin
      fail("records stopped during apb_presetn alone");
    end
    expect_copy(previous, "apb_presetn alone");
    repeat (20) @(posedge apb_pclk);
    expect_copy(previous, "apb_presetn alone, later");
    apb_expect(12'h008, 32'd0);

    // Reset both sides
    $display("control_tb: both resets");
    program_settings(make_set(4));
    fork
      pulse_rst_n(6);
      pulse_apb_presetn(4);
    join
    wait_settled("both resets");
    expect_copy(DEFAULTS, "both resets");

    // Reset the APB side in each cycle of a send
    $display("control_tb: apb_presetn during a send");
    for (int k = 0; k < 14; k++) begin
      program_settings(make_set(10 + k));
      previous = copy_now();
      apb_write(12'h008, 32'd1);
      repeat (k) @(posedge apb_pclk);
      pulse_apb_presetn(4);
      repeat (20) @(posedge apb_pclk);
      if (copy_now() !== previous && copy_now() !== make_set(10 + k)) begin
        fail($sformatf("apb_presetn at %0d: settings %h are neither old nor new", k, copy_now()));
      end
      if (!u_control.settings_valid) begin
        fail($sformatf("apb_presetn at %0d: settings lost", k));
      end
      program_settings(make_set(30 + k));
      apb_write(12'h008, 32'd1);
      wait_settled("after apb_presetn");
      expect_copy(make_set(30 + k), $sformatf("APPLY after apb_presetn at %0d", k));
    end

    // Reset the clk side in each cycle of a send
    $display("control_tb: rst_n during a send");
    for (int k = 0; k < 48; k += 2) begin
      program_settings(make_set(50 + k));
      apb_write(12'h008, 32'd1);
      repeat (k) @(posedge clk);
      pulse_rst_n(4);
      wait_settled("after rst_n");
      expect_copy(make_set(50 + k), $sformatf("rst_n %0d cycles into a send", k));
    end

    // Reset the clk side while the APB side sees the acknowledge
    $display("control_tb: rst_n against a high acknowledge");
    for (int k = 0; k < 4; k++) begin
      program_settings(make_set(100 + k));
      apb_write(12'h008, 32'd1);
      wait (u_apb_regs.send_acknowledge_seen === 1'b1);
      repeat (k) @(posedge clk);
      pulse_rst_n(4);

      // Change one register during the reload, so either set is correct
      previous = make_set(100 + k);
      previous[17:2] = 16'hA5A0 + 16'(k);
      legal.push_back(previous);
      apb_write(12'h014, {16'd0, previous[17:2]});
      wait_settled("after stale acknowledge");
      if (copy_now() !== make_set(100 + k) && copy_now() !== previous) begin
        fail($sformatf("stale acknowledge %0d: settings %h", k, copy_now()));
      end
    end
    for (int k = 0; k < 4; k++) begin
      program_settings(make_set(120 + k));
      apb_write(12'h008, 32'd1);
      wait (send_acknowledge === 1'b1);
      repeat (k * 3) @(posedge clk);
      pulse_rst_n(4);
      wait_settled("after high acknowledge");
      expect_copy(make_set(120 + k), $sformatf("rst_n with the acknowledge high, %0d", k));
    end

    // Reset the clk side while blocks in flight hold a send
    $display("control_tb: rst_n over a pending send");
    for (int k = 0; k < 8; k++) begin
      settings_t held;
      settings_t standing;
      int length;
      int phase;
      int early_before;
      int accepted_before;

      length = RESET_LENGTHS[k];
      phase = RESET_PHASES[k];

      // Let records flow, then hold the point port
      offer = 1'b1;
      sink_ready = 1'b1;
      repeat (60) @(posedge clk);
      sink_ready = 1'b0;
      repeat (20) @(posedge clk);

      // Send one set, which the blocks in flight hold back
      held = make_set(300 + k);
      program_settings(held);
      apb_write(12'h008, 32'd1);
      repeat (20) @(posedge clk);
      if (accept_enable || due.size() == 0) begin
        fail($sformatf("pending send %0d: accept_enable %b with %0d blocks in flight", k, accept_enable, due.size()));
      end
      apb_expect(12'h008, 32'd1);

      // Change the edge and origin without APPLY
      standing = held;
      standing[1:0] = 2'((held[1:0] + 2'd1) % 3);
      standing[17:2] = held[17:2] ^ 16'h0F0F;
      legal.push_back(standing);
      programmed = standing;
      apb_write(12'h010, {30'd0, standing[1:0]});
      apb_write(12'h014, {16'd0, standing[17:2]});

      // Reset the clk side and release the point port
      repeat (phase) @(posedge clk);
      reload_expected = standing;
      early_before = early_cycles;
      reload_takes = 0;
      reload_watch = 1'b1;
      pulse_rst_n(length);
      sink_ready = 1'b1;
      accepted_before = total_accepted;
      wait_settled("rst_n over a pending send");
      repeat (300) @(posedge clk);

      // Check the copy, the registers and the status
      $display("control_tb:   rst_n of %0d cycles, %0d cycles after the last write: copy %h, registers %h, held send %h, %0d takes",
               length, phase, copy_now(), standing, held, reload_takes);
      expect_copy(standing, $sformatf("rst_n of %0d cycles over a pending send", length));
      apb_expect(12'h010, {30'd0, standing[1:0]});
      apb_expect(12'h014, {16'd0, standing[17:2]});
      apb_expect(12'h008, 32'd0);
      apb_read(12'h00C, data);
      if (data[0] !== 1'b1) begin
        fail($sformatf("rst_n of %0d cycles over a pending send: STATUS %h, settings not valid", length, data));
      end
      if (early_cycles != early_before) begin
        fail($sformatf("rst_n of %0d cycles over a pending send: accept_enable high for %0d cycles with a copy other than the registers",
                       length, early_cycles - early_before));
      end
      if (total_accepted == accepted_before) begin
        fail($sformatf("rst_n of %0d cycles over a pending send: no record accepted after the reload", length));
      end
      reload_watch = 1'b0;
    end

    // Hold both resets off in test mode
    $display("control_tb: test mode");
    offer = 1'b0;
    repeat (pipe_latency + 10) @(posedge clk);
    test_mode = 1'b1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (10) @(posedge clk);
    if (rst || apb_rst) begin
      fail("a reset is active in test mode");
    end
    if (apb_clk !== clk) begin
      fail("APB domain not clocked from clk in test mode");
    end
    #0.3;
    if (apb_clk !== clk) begin
      fail("APB domain not clocked from clk in test mode");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
