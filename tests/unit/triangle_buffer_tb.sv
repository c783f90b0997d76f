// Triangle buffer unit bench
`timescale 1ns / 1ps

module triangle_buffer_tb;

  localparam int BLOCKS = 3000;

  logic         test_enable = 1'b0;
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         tw_valid = 1'b0;
  logic         tw_first = 1'b0;
  logic         tw_last = 1'b0;
  logic [255:0] tw_data = '0;
  logic         tw_ready;
  logic         tr_available;
  logic         tr_take = 1'b0;
  logic [255:0] tr_data;
  logic         tr_data_valid;

  triangle_buffer dut (.*);

  always #1 clk = !clk;

  logic [255:0] expected[$];
  int           written_blocks = 0;
  int           read_blocks = 0;
  int           read_words = 0;
  int           block_length = 0;
  int           word_index = 0;
  int           write_mode = 0;
  int           read_mode = 0;
  int           errors = 0;
  logic         take_pending = 1'b0;
  logic         inside_read = 1'b0;
  int           taken = 0;

  // Make the next word of the writer's current block
  function automatic logic [255:0] make_word(int block, int index, int length);
    logic [255:0] word;
    word = {8{32'($urandom)}};
    word[31:0] = 32'(block);
    word[35:32] = 4'(index);
    word[103] = (index == 0);
    word[104] = (index == length - 1);
    return word;
  endfunction

  // Writer: blocks of 1 to 12 words, data held while not ready
  always @(posedge clk) begin
    if (!rst) begin
      if (tw_valid && tw_ready) begin
        expected.push_back(tw_data);
        if (tw_last) written_blocks++;
      end
      if (!tw_valid || tw_ready) begin
        if (written_blocks >= BLOCKS && word_index == 0) begin
          tw_valid <= 1'b0;
        end else if (write_mode == 0 || $urandom_range(0, 2) != 0 || word_index != 0) begin
          logic [255:0] word;
          if (word_index == 0) block_length = $urandom_range(1, 12);
          word = make_word(written_blocks, word_index, block_length);
          tw_valid <= 1'b1;
          tw_data <= word;
          tw_first <= word[103];
          tw_last <= word[104];
          word_index = (word_index + 1 == block_length) ? 0 : word_index + 1;
        end else begin
          tw_valid <= 1'b0;
        end
      end
    end
  end

  // Reader: random takes, every word checked in order
  always @(posedge clk) begin
    if (!rst) begin
      if (tr_data_valid != take_pending) begin
        $display("ERROR tr_data_valid %b, expected %b", tr_data_valid, take_pending);
        errors++;
      end
      if (tr_data_valid) begin
        logic [255:0] word;
        word = expected.pop_front();
        if (tr_data !== word) begin
          $display("ERROR word %0d: block %0d index %0d, expected block %0d index %0d", read_words,
                   tr_data[31:0], tr_data[35:32], word[31:0], word[35:32]);
          errors++;
        end
        if (tr_data[103] && int'(tr_data[31:0]) >= written_blocks) begin
          $display("ERROR block %0d readable before it was complete", tr_data[31:0]);
          errors++;
        end
        if (tr_data[104]) read_blocks++;
        read_words++;
        if (read_words % 5000 == 0) $display("buffer: %0d words read", read_words);
      end

      // A block stays readable from its first word to its last
      if (inside_read && !tr_available) begin
        $display("ERROR block split between the buffers");
        errors++;
      end
      if (tr_take && tr_available) begin
        inside_read <= !expected[taken - read_words][104];
        taken++;
      end

      take_pending <= tr_take && tr_available;
      case (read_mode)
        0: tr_take <= 1'b1;
        1: tr_take <= $urandom_range(0, 2) == 0;
        default: tr_take <= $urandom_range(0, 40) == 0;
      endcase
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("buffer: reset");
    repeat (4) @(posedge clk);
    rst = 1'b0;

    // Cycle through writer and reader pacing
    for (int phase = 0; phase < 6; phase++) begin
      write_mode = phase % 2;
      read_mode = phase / 2;
      $display("buffer: writer mode %0d, reader mode %0d", write_mode, read_mode);
      wait (written_blocks >= (phase + 1) * BLOCKS / 6 || errors > 20);
    end
    read_mode = 0;
    repeat (200) @(posedge clk);

    if (errors == 0 && written_blocks >= BLOCKS && read_blocks == written_blocks && expected.size() == 0) begin
      $display("buffer: %0d blocks, %0d words passed in order", read_blocks, read_words);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d of %0d blocks read", errors, read_blocks, written_blocks);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
