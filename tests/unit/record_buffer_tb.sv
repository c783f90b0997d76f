// Record buffer testbench
module record_buffer_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [15:0]  cycle = '0;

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

  logic [255:0] stored [$];
  int           accept_cycle [$];
  int           errors = 0;
  bit           expect_next_head = 1'b0;
  int           popped = 0;
  int           take_percent = 50;
  int           valid_percent = 70;
  bit           random_take = 1'b0;
  bit           random_valid = 1'b0;
  bit           was_enabled = 1'b1;
  bit           was_push = 1'b0;
  logic [11:0]  last_position;
  int           last_latency = -1;

  task automatic report_error(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // Model the buffer at every edge
  always @(posedge clk) begin
    logic [255:0] head;

    if (!rst) begin
      // Check the port against the model
      if (s_axis_tready && stored.size() >= 64) begin
        report_error("tready high with 64 records stored");
      end
      if (s_axis_tready && !was_enabled) begin
        report_error("tready high a cycle after accept_enable was low");
      end
      if (accepted !== was_push) begin
        report_error("accepted pulse wrong");
      end
      if (accepted && {accepted_by, accepted_bx} !== last_position) begin
        report_error("accepted position wrong");
      end
      if (empty !== (stored.size() == 0)) begin
        report_error($sformatf("empty %b with %0d stored", empty, stored.size()));
      end

      // Check the head and the pop
      // A take with a record behind the head presents that record in the next
      // cycle, so the edge store can take back to back.
      if (!rec_valid && accept_cycle.size() != 0 && accept_cycle[0] <= int'(cycle) - 2) begin
        report_error("head not presented two cycles after acceptance");
      end
      if (!rec_valid && expect_next_head) begin
        report_error("next head not presented in the cycle after a take");
      end
      if (rec_valid) begin
        if (stored.size() == 0) begin
          report_error("rec_valid with an empty model");
        end else begin
          head = stored[0];
          if (rec_data !== head) begin
            report_error($sformatf("head %h, expected %h", rec_data[63:0], head[63:0]));
          end
        end
      end
      if (rec_take) begin
        if (!rec_valid) begin
          report_error("bench took without rec_valid");
        end
        void'(stored.pop_front());
        last_latency = int'(cycle) - accept_cycle.pop_front();
        popped++;
      end
      expect_next_head = rec_take && stored.size() != 0;

      // Record a push
      was_push = s_axis_tvalid && s_axis_tready;
      if (was_push) begin
        stored.push_back({cycle, s_axis_tdata[239:0]});
        accept_cycle.push_back(int'(cycle));
        last_position = s_axis_tdata[11:0];
      end
      was_enabled = accept_enable;
    end
  end

  // Drive random traffic between edges
  always @(negedge clk) begin
    if (!rst && random_valid) begin
      if (!s_axis_tvalid || s_axis_tready) begin
        s_axis_tvalid = ($urandom % 100) < valid_percent;
        s_axis_tdata  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
    if (!rst && random_take) begin
      rec_take = rec_valid && (($urandom % 100) < take_percent);
    end
  end

  initial begin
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

    // Drain and refill at random, toggling accept_enable
    $display("phase 3: random traffic");
    valid_percent = 70;
    random_take = 1'b1;
    for (int step = 0; step < 4000; step++) begin
      @(negedge clk);
      if (step % 200 == 0) begin
        take_percent = (take_percent == 90) ? 20 : 90;
      end
      accept_enable = ($urandom % 100) < 90;
    end
    accept_enable = 1'b1;
    valid_percent = 0;
    repeat (200) @(negedge clk);
    $display("  records popped: %0d", popped);

    $display("%0d records checked, %0d errors", popped, errors);
    if (errors != 0 || popped < 1000) begin
      $fatal(1, "record_buffer_tb FAILED");
    end
    $display("record_buffer_tb PASSED");
    $finish;
  end

endmodule
