// Record buffer testbench
module record_buffer_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [15:0]  cycle = '0;
  int           now = 0;

  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         accept_enable = 1'b1;
  logic         rec_valid;
  logic [255:0] rec_data;
  logic         rec_take = 1'b0;
  logic         accepted;
  logic [5:0]   accepted_bx;
  logic [5:0]   accepted_by;
  logic         empty;

  always #5 clk = !clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 16'd1;
    now   <= now + 1;
  end

  record_buffer u_buffer (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .accept_enable (accept_enable),
    .cycle_count   (cycle),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_take      (rec_take),
    .accepted      (accepted),
    .accepted_bx   (accepted_bx),
    .accepted_by   (accepted_by),
    .empty         (empty)
  );

  // Used fields: stamp, slots with residual, position
  // The reserved bits 239:152 and 23:22 may read as anything, so they are
  // masked out of every head compare.
  localparam logic [255:0] USED = {{16{1'b1}}, 88'd0, {128{1'b1}}, 2'd0, {22{1'b1}}};

  logic [255:0] stored [$];
  int           accept_cycle [$];
  int           errors = 0;
  int           pushed = 0;
  int           popped = 0;
  int           take_percent = 50;
  int           valid_percent = 70;
  int           align_percent = 0;
  int           align_lead = 0;
  int           enable_percent = 100;
  int           take_gap = 1;
  bit           random_take = 1'b0;
  bit           random_valid = 1'b0;
  bit           was_enabled = 1'b0;
  bit           was_push = 1'b0;
  bit           was_valid = 1'b0;
  bit           was_take = 1'b0;
  bit           was_full_take = 1'b0;
  logic [11:0]  last_position;
  int           last_latency = -1;
  int           last_take = -100;
  int           shortest_gap = 1000000;
  int           peak_fill = 0;

  // Head presentation deadline, and the cycle in which it must still be low
  int           head_due = -1;
  int           head_since = 0;
  bit           head_after_take = 1'b0;
  int           quiet_cycle = -1;

  // Cycles from a take to the next head (1, 2, later)
  int           next_head [1:3];

  // Cases seen while the consumer is paced
  int           arrivals_with_take;
  int           arrivals_into_empty;
  int           arrivals_into_leaving_head;
  int           arrivals_meeting_take;
  int           full_cycles;
  int           refills_after_full;

  task automatic report_error(input string text);
    $display("ERROR at cycle %0d: %s", now, text);
    errors++;
  endtask

  task automatic clear_counts();
    next_head = '{0, 0, 0};
    arrivals_with_take = 0;
    arrivals_into_empty = 0;
    arrivals_into_leaving_head = 0;
    arrivals_meeting_take = 0;
    full_cycles = 0;
    refills_after_full = 0;
    shortest_gap = 1000000;
    peak_fill = 0;
  endtask

  // Model the buffer at every edge
  always @(posedge clk) begin
    logic [255:0] head;
    bit           push;
    int           held;

    if (rst) begin
      was_enabled = 1'b0;
    end else begin
      held = stored.size();
      push = s_axis_tvalid && s_axis_tready;

      // Check the port against the model
      if (s_axis_tready && held >= 64) begin
        report_error("tready high with 64 records stored");
      end
      if (s_axis_tready && !was_enabled) begin
        report_error("tready high a cycle after accept_enable was low");
      end
      if (!s_axis_tready && was_enabled && held < 64) begin
        report_error($sformatf("tready low with %0d records stored and accept_enable high", held));
      end
      if (accepted !== was_push) begin
        report_error("accepted pulse wrong");
      end
      if (accepted && {accepted_by, accepted_bx} !== last_position) begin
        report_error("accepted position wrong");
      end
      if (empty !== (held == 0)) begin
        report_error($sformatf("empty %b with %0d stored", empty, held));
      end

      // Check the head and the pop
      // A record accepted with nothing held after that cycle's take is presented
      // exactly two cycles after acceptance. After a take with a record behind
      // the head, that record is presented within two cycles. Each head stays
      // until it is taken and matches the model in its used fields.
      if (was_valid && !was_take && rec_valid !== 1'b1) begin
        report_error("rec_valid dropped without a take");
      end
      if (rec_valid === 1'b1 && now == quiet_cycle) begin
        report_error("record presented one cycle after acceptance");
      end
      if (rec_valid !== 1'b1 && head_due >= 0 && now >= head_due) begin
        report_error(head_after_take ? "next head not presented two cycles after a take"
                                     : "head not presented two cycles after acceptance");
        head_due = -1;
      end
      if (rec_valid === 1'b1) begin
        if (head_due >= 0 && head_after_take) begin
          next_head[(now - head_since > 3) ? 3 : now - head_since]++;
        end
        head_due = -1;
        if (held == 0) begin
          report_error("rec_valid with an empty model");
        end else begin
          head = stored[0];
          if ((rec_data & USED) !== (head & USED)) begin
            report_error($sformatf("head stamp %h fields %h, expected stamp %h fields %h", rec_data[255:240],
                                   rec_data[151:0] & USED[151:0], head[255:240], head[151:0] & USED[151:0]));
          end
        end
      end

      // Count the paced cases
      if (push && rec_take) begin
        arrivals_with_take++;
      end
      if (push && held == 0) begin
        arrivals_into_empty++;
      end
      if (push && rec_take && held == 1) begin
        arrivals_into_leaving_head++;
      end
      if (was_push && rec_take && held == 2) begin
        arrivals_meeting_take++;
      end
      if (held == 64) begin
        full_cycles++;
      end
      if (push && was_full_take) begin
        refills_after_full++;
      end
      peak_fill = (held > peak_fill) ? held : peak_fill;

      // Pop a take
      if (rec_take) begin
        if (rec_valid !== 1'b1) begin
          report_error("bench took without rec_valid");
        end
        if (stored.size() != 0) begin
          void'(stored.pop_front());
          last_latency = now - accept_cycle.pop_front();
          popped++;
        end
        if (now - last_take < shortest_gap) begin
          shortest_gap = now - last_take;
        end
        last_take = now;
        if (stored.size() != 0) begin
          head_due        = now + 2;
          head_since      = now;
          head_after_take = 1'b1;
        end
      end
      was_full_take = rec_take && held == 64;
      was_valid     = rec_valid === 1'b1;
      was_take      = rec_take;

      // Record a push
      was_push = push;
      if (push) begin
        if (stored.size() == 0) begin
          head_due        = now + 2;
          head_since      = now;
          head_after_take = 1'b0;
          quiet_cycle     = now + 1;
        end
        stored.push_back({cycle, s_axis_tdata[239:0]});
        accept_cycle.push_back(now);
        last_position = s_axis_tdata[11:0];
        pushed++;
      end
      was_enabled = accept_enable;
    end
  end

  // Drive random traffic between edges
  // The take is chosen first, so that an arrival into a buffer that holds at
  // most the head can be lined up with it or with a later paced take.
  always @(negedge clk) begin
    bit lined_up;

    if (!rst && random_take) begin
      rec_take = rec_valid && now - last_take >= take_gap && ($urandom % 100) < take_percent;
    end
    if (!rst && random_valid) begin
      lined_up = stored.size() <= 1
                 && ((align_lead == 0) ? rec_take : (rec_valid && now + align_lead - last_take == take_gap));
      if (!s_axis_tvalid || s_axis_tready) begin
        s_axis_tvalid = ($urandom % 100) < valid_percent || (lined_up && ($urandom % 100) < align_percent);
        s_axis_tdata  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
      accept_enable = ($urandom % 100) < enable_percent;
    end
  end

  // Run one stretch of paced traffic
  task automatic run_paced(input string name, input int cycles, input int valid, input int take,
                           input int align, input int lead, input int enable);
    int taken;

    taken          = popped;
    peak_fill      = 0;
    valid_percent  = valid;
    take_percent   = take;
    align_percent  = align;
    align_lead     = lead;
    enable_percent = enable;
    repeat (cycles) @(negedge clk);
    $display("  %s: %0d taken, peak fill %0d", name, popped - taken, peak_fill);
  endtask

  initial begin
    clear_counts();
    repeat (6) @(negedge clk);
    rst = 1'b0;

    // Check that a record reaches the head two cycles after acceptance
    $display("phase 1: latency from empty");
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = {8{32'h1234_5678}};
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    @(negedge clk);
    if (rec_valid !== 1'b1) begin
      report_error("record not presented two cycles after acceptance");
    end
    rec_take = 1'b1;
    @(negedge clk);
    rec_take = 1'b0;
    $display("  acceptance to take: %0d cycles", last_latency);
    if (last_latency != 2) begin
      report_error("record not taken two cycles after acceptance");
    end

    // Fill without taking and count the depth
    $display("phase 2: depth");
    valid_percent = 100;
    random_valid = 1'b1;
    repeat (100) @(negedge clk);
    $display("  records held: %0d", stored.size());
    if (stored.size() != 64) begin
      report_error($sformatf("held %0d records, expected 64", stored.size()));
    end

    // Drain and refill at random, taking back to back
    $display("phase 3: random traffic, back-to-back takes");
    clear_counts();
    valid_percent = 70;
    enable_percent = 90;
    random_take = 1'b1;
    for (int step = 0; step < 4000; step++) begin
      @(negedge clk);
      if (step % 200 == 0) begin
        take_percent = (take_percent == 90) ? 20 : 90;
      end
    end
    enable_percent = 100;
    valid_percent = 0;
    repeat (400) @(negedge clk);
    $display("  records popped: %0d", popped);
    $display("  next head after a take: T+1 %0d, T+2 %0d", next_head[1], next_head[2]);

    // Pace the takes as the edge store does
    $display("phase 4: paced takes, at least four cycles apart");
    clear_counts();
    take_gap = 4;
    run_paced("sparse arrivals", 1500, 5, 100, 0, 0, 100);
    run_paced("sparse arrivals in take cycles", 1500, 3, 60, 90, 0, 100);
    run_paced("sparse arrivals a cycle ahead of takes", 1500, 3, 100, 90, 1, 100);
    run_paced("sparse arrivals two cycles ahead of takes", 1500, 3, 100, 90, 2, 100);
    run_paced("arrivals near the take rate", 1500, 15, 100, 40, 0, 100);
    run_paced("dense arrivals, buffer full", 1500, 100, 100, 0, 0, 100);
    run_paced("dense arrivals, slow consumer", 1500, 90, 15, 0, 0, 95);
    run_paced("drain", 400, 0, 100, 0, 0, 100);
    for (int burst = 0; burst < 8; burst++) begin
      run_paced($sformatf("burst %0d", burst), 150, (burst % 2 == 0) ? 100 : 0, 70, 50, burst % 3, 100);
    end
    run_paced("drain", 400, 0, 100, 0, 0, 100);
    $display("  shortest gap between takes: %0d cycles", shortest_gap);
    $display("  next head after a take: T+1 %0d, T+2 %0d", next_head[1], next_head[2]);
    $display("  arrivals with a take %0d, into an empty buffer %0d, while the only record leaves %0d",
             arrivals_with_take, arrivals_into_empty, arrivals_into_leaving_head);
    $display("  arrivals meeting a take %0d, cycles full %0d, refills a cycle after a take from full %0d",
             arrivals_meeting_take, full_cycles, refills_after_full);

    // Fail a phase that missed one of its cases
    if (shortest_gap < 4) begin
      report_error($sformatf("paced takes came %0d cycles apart", shortest_gap));
    end
    if (arrivals_with_take == 0 || arrivals_into_empty == 0 || arrivals_into_leaving_head == 0
        || arrivals_meeting_take == 0 || full_cycles == 0 || refills_after_full == 0 || next_head[1] == 0) begin
      report_error("paced traffic missed a case");
    end

    // Check that every accepted record left
    random_valid = 1'b0;
    s_axis_tvalid = 1'b0;
    repeat (4 * 64 + 20) @(negedge clk);
    if (stored.size() != 0 || pushed != popped || rec_valid !== 1'b0 || empty !== 1'b1) begin
      report_error($sformatf("after the drain: %0d accepted, %0d taken, rec_valid %b, empty %b",
                             pushed, popped, rec_valid, empty));
    end

    $display("%0d records checked, %0d errors", popped, errors);
    if (errors != 0 || popped < 1000) begin
      $fatal(1, "record_buffer_tb FAILED");
    end
    $display("record_buffer_tb PASSED");
    $finish;
  end

endmodule
