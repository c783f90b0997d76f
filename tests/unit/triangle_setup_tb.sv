// Triangle setup unit bench, fed through assembly and sort
`timescale 1ns / 1ps

module triangle_setup_tb;

  `include "geo_reference.svh"

  localparam int CREDITS = 4;
  localparam int BLOCKS = 3000;
  localparam int ACCEPT_TO_GATHER = 8;
  localparam int LATENCY_BOUND = 40;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [15:0]  cycle_count = '0;
  logic         gath_valid = 1'b0;
  logic [11:0]  gath_present = '0;
  logic [95:0]  gath_value = '0;
  logic [5:0]   gath_bx = '0;
  logic [5:0]   gath_by = '0;
  logic [9:0]   gath_bz = '0;
  logic [7:0]   gath_residual = '0;
  logic [15:0]  gath_stamp;
  logic         tw_ready = 1'b1;

  logic         asm_valid;
  logic [3:0]   asm_n;
  logic [11:0]  asm_present;
  logic [323:0] asm_vertex;
  logic [119:0] asm_angle;
  logic [26:0]  asm_centroid;
  logic [5:0]   asm_bx;
  logic [5:0]   asm_by;
  logic [9:0]   asm_bz;
  logic [15:0]  asm_stamp;
  logic         sort_valid;
  logic [3:0]   sort_n;
  logic [323:0] sort_vertex;
  logic [26:0]  sort_centroid;
  logic [5:0]   sort_bx;
  logic [5:0]   sort_by;
  logic [9:0]   sort_bz;
  logic [15:0]  sort_stamp;
  logic         credit_return;
  logic         tw_valid;
  logic         tw_first;
  logic         tw_last;
  logic [255:0] tw_data;
  logic         latency_valid;
  logic [15:0]  latency;

  block_assembly u_assembly (.*);
  vertex_sort u_sort (.*);
  triangle_setup dut (.*);

  always #1 clk = !clk;

  // Date each block's acceptance a fixed time before it reaches assembly
  assign gath_stamp = cycle_count - 16'(ACCEPT_TO_GATHER);

  logic [255:0] expected[$];
  logic [15:0]  stamps[$];
  int           last_latency = 0;
  int           credits = CREDITS;
  int           gap = 0;
  int           sent = 0;
  int           words = 0;
  int           errors = 0;
  int           stall_mode = 0;
  logic         latency_due = 1'b0;
  logic [15:0]  latency_expected = '0;
  logic         held_valid = 1'b0;
  logic [255:0] held_data = '0;

  // Queue the reference words of one block
  task automatic expect_block(logic [11:0] present, logic [95:0] value, logic [7:0] residual,
                              logic [21:0] position);
    int count;
    int centroid[3];
    int angle[12];
    int order[12];
    ref_assemble(present, value, residual, count, centroid, angle);
    ref_order(present, angle, order);
    if (count < 3) begin
      expected.push_back({150'd0, 3'b111, position, 81'd0});
    end else begin
      for (int k = 0; k < count; k++) begin
        int p1[3];
        int p2[3];
        int d[3];
        logic [255:0] word;
        for (int c = 0; c < 3; c++) begin
          p1[c] = ref_coordinate(order[k], c, value[8*order[k] +: 8]);
          p2[c] = ref_coordinate(order[(k + 1) % count], c, value[8*order[(k + 1) % count] +: 8]);
        end
        ref_cross(centroid, p1, p2, d);
        word = '0;
        word[26:0] = {9'(centroid[2]), 9'(centroid[1]), 9'(centroid[0])};
        word[53:27] = {9'(p1[2]), 9'(p1[1]), 9'(p1[0])};
        word[80:54] = {9'(p2[2]), 9'(p2[1]), 9'(p2[0])};
        word[102:81] = position;
        word[103] = (k == 0);
        word[104] = (k == count - 1);
        word[124:106] = 19'(d[0]);
        word[143:125] = 19'(d[1]);
        word[162:144] = 19'(d[2]);
        expected.push_back(word);
      end
    end
  endtask

  // Send one block into assembly
  task automatic send_block(logic [11:0] present);
    logic [95:0] value;
    logic [7:0]  residual;
    logic [21:0] position;
    for (int s = 0; s < 12; s++) begin
      value[8*s +: 8] = ($urandom_range(0, 4) == 0) ? ($urandom_range(0, 1) ? 8'd255 : 8'd0) : 8'($urandom);
    end
    residual = 8'($urandom);
    position = 22'($urandom);
    expect_block(present, value, residual, position);
    gath_valid <= 1'b1;
    gath_present <= present;
    gath_value <= value;
    gath_residual <= residual;
    {gath_bz, gath_by, gath_bx} <= position;
    credits--;
    sent++;
  endtask

  // Check every written word, the hold while stalled and the latency report
  always @(posedge clk) begin
    cycle_count <= cycle_count + 16'd1;
    if (!rst) begin
      if (held_valid && (!tw_valid || tw_data != held_data)) begin
        $display("ERROR word %0d changed while stalled", words);
        errors++;
      end
      held_valid <= tw_valid && !tw_ready;
      held_data <= tw_data;

      if (latency_valid != latency_due || (latency_due && latency != latency_expected)) begin
        $display("ERROR latency report %b %0d, expected %b %0d", latency_valid, latency,
                 latency_due, latency_expected);
        errors++;
      end
      latency_due <= 1'b0;

      if (tw_valid && tw_ready) begin
        if (expected.size() == 0) begin
          $display("ERROR unexpected word");
          errors++;
        end else begin
          logic [255:0] word;
          logic [15:0]  stamp;
          word = expected.pop_front();
          if (tw_data != word || tw_first != word[103] || tw_last != word[104]) begin
            $display("ERROR word %0d: %h", words, tw_data[162:0]);
            $display("       expected %h", word[162:0]);
            errors++;
          end
          if (word[104]) begin
            stamp = stamps.pop_front();
            if (!word[105]) begin
              latency_due <= 1'b1;
              latency_expected <= cycle_count - stamp;
              last_latency = int'(cycle_count - stamp);
            end
          end
        end
        words++;
      end

      if (gath_valid) stamps.push_back(gath_stamp);
      if (credit_return) credits++;
      if (credits > CREDITS) begin
        $display("ERROR more credits returned than taken");
        errors++;
      end

      case (stall_mode)
        0: tw_ready <= 1'b1;
        1: tw_ready <= $urandom_range(0, 3) != 0;
        default: tw_ready <= $urandom_range(0, 15) == 0;
      endcase
    end
  end

  // Wait for every word to leave
  task automatic drain();
    while (expected.size() != 0 && errors < 20) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // Time one isolated block from acceptance to its last word
  task automatic time_block(logic [11:0] present, int count);
    @(posedge clk);
    send_block(present);
    @(posedge clk);
    gath_valid <= 1'b0;
    drain();
    $display("setup: %0d vertices, last word written %0d cycles after acceptance", count, last_latency);
    if (last_latency > LATENCY_BOUND) begin
      $display("ERROR latency %0d over %0d", last_latency, LATENCY_BOUND);
      errors++;
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("setup: reset");
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    time_block(12'hfff, 12);
    time_block(12'h007, 3);

    // Random blocks at up to one every four cycles, under credits
    for (int phase = 0; phase < 3; phase++) begin
      stall_mode = phase;
      $display("setup: stall mode %0d", phase);
      for (int index = 0; index < BLOCKS / 3; index++) begin
        @(posedge clk);
        gath_valid <= 1'b0;
        while (credits == 0 || gap > 0) begin
          gap--;
          @(posedge clk);
          gath_valid <= 1'b0;
        end
        case ($urandom_range(0, 2))
          0: send_block(12'hfff);
          1: send_block(12'($urandom));
          default: send_block(12'($urandom) & 12'($urandom) & 12'($urandom));
        endcase
        gap = 3 + (phase == 0 ? 0 : $urandom_range(0, 3));
      end
      @(posedge clk);
      gath_valid <= 1'b0;
      drain();
      $display("setup: %0d blocks, %0d words checked", sent, words);
    end

    if (errors == 0 && expected.size() == 0 && credits == CREDITS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d words outstanding, %0d credits", errors, expected.size(), credits);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
