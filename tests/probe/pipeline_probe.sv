// Pipeline probe
`timescale 1ns/1ps

module pipeline_probe;

  trisoup_recon_tb bench ();

  localparam int LANES = 6;

  // Time the last triangle words of blocks with 12 triangles
  longint cycle = 0;
  longint last_word_cycle = -1;
  int     last_word_count = 0;
  int     word_count = 0;
  int     interval_count [32];
  int     swap_stalls = 0;

  always @(posedge bench.clk) begin
    cycle++;
    if (bench.dut.tw_valid && !bench.dut.tw_ready && bench.dut.u_triangle_buffer.swap)
      swap_stalls++;
    if (bench.dut.tw_valid && bench.dut.tw_ready && !bench.dut.tw_data[105]) begin
      word_count = bench.dut.tw_first ? 1 : word_count + 1;
      if (bench.dut.tw_last) begin
        if (word_count == 12) begin
          if (last_word_count == 12 && cycle - last_word_cycle < 32)
            interval_count[cycle - last_word_cycle]++;
          last_word_cycle = cycle;
        end
        last_word_count = word_count;
      end
    end
  end

  // Count the cycles each tile of the hit merge needs on its own
  // The write select lets a lane write only when no lower pending lane of its
  // bank holds another word; the count with every lane of the lowest pending
  // lane's word written together is kept beside it. Tiles are counted as they
  // leave the queue, because a tile reaches the head with some lanes written.
  longint tiles = 0;
  longint slow_tiles = 0;
  longint select_cycles = 0;
  longint grouped_cycles = 0;

  function automatic int tile_cycles(logic [LANES-1:0] pending, logic [11:0] place [LANES], bit grouped);
    int cycles;
    cycles = 0;
    while (pending != '0) begin
      logic [LANES-1:0] written;
      written = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bit blocked;
        blocked = 1'b0;
        for (int lower = 0; lower < lane; lower++)
          if (pending[lower] && place[lower][11:9] == place[lane][11:9] && place[lower][8:5] != place[lane][8:5]) begin
            if (grouped) begin
              bit lowest;
              lowest = 1'b1;
              for (int other = 0; other < lower; other++)
                if (pending[other] && place[other][11:9] == place[lane][11:9])
                  lowest = 1'b0;
              if (lowest)
                blocked = 1'b1;
            end else begin
              blocked = 1'b1;
            end
          end
        if (pending[lane] && !blocked)
          written[lane] = 1'b1;
      end
      pending = pending & ~written;
      cycles++;
    end
    return cycles;
  endfunction

  always @(posedge bench.clk) begin
    if (bench.dut.u_hit_merge.queue_pop) begin
      int actual;
      int grouped;
      int entry;
      entry = int'(bench.dut.u_hit_merge.read_ptr);
      actual = tile_cycles(bench.dut.u_hit_merge.queue_hit[entry], bench.dut.u_hit_merge.queue_place[entry], 1'b0);
      grouped = tile_cycles(bench.dut.u_hit_merge.queue_hit[entry], bench.dut.u_hit_merge.queue_place[entry], 1'b1);
      if (actual > 0) begin
        tiles++;
        select_cycles += actual;
        grouped_cycles += grouped;
        if (actual > grouped)
          slow_tiles++;
      end
    end
  end

  // Report at the end of the run
  final begin
    $display("PROBE cycles %0d", cycle);
    $display("PROBE triangle_words_stalled_by_swap %0d", swap_stalls);
    for (int interval = 0; interval < 32; interval++)
      if (interval_count[interval] != 0)
        $display("PROBE last_triangle_interval %0d cycles: %0d times", interval, interval_count[interval]);
    $display("PROBE hit_merge_tiles %0d", tiles);
    $display("PROBE hit_merge_tiles_slowed_by_write_select %0d", slow_tiles);
    $display("PROBE hit_merge_cycles %0d with the write select, %0d with every lane of the lowest word together",
             select_cycles, grouped_cycles);
  end

endmodule
