// Record input buffer
module record_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         accept_enable,
  input  logic [15:0]  cycle_count,

  output logic         rec_valid,
  output logic [255:0] rec_data,
  input  logic         rec_take,

  output logic         accepted,
  output logic [5:0]   accepted_bx,
  output logic [5:0]   accepted_by,
  output logic         empty
);

  localparam int DEPTH = 64;

  // Kept fields: stamp, slots with residual, position
  localparam int KEPT_BITS = 16 + 128 + 22;

  function automatic logic [KEPT_BITS-1:0] narrow(input logic [255:0] record);
    return {record[255:240], record[151:24], record[21:0]};
  endfunction

  function automatic logic [255:0] widen(input logic [KEPT_BITS-1:0] kept);
    return {kept[165:150], 88'd0, kept[149:22], 2'd0, kept[21:0]};
  endfunction

  logic                 ready_q;
  logic                 push;
  logic                 arrival_valid;
  logic [KEPT_BITS-1:0] arrival;
  logic [KEPT_BITS-1:0] head;
  logic                 head_free;
  logic                 read_held;
  logic                 head_select;
  logic                 stored;
  logic                 bypass;
  logic                 skip;
  logic                 write_enable;
  logic                 read_enable;
  logic [5:0]           write_ptr;
  logic [5:0]           read_ptr;
  logic [6:0]           fill;
  logic [6:0]           fill_up;
  logic [6:0]           fill_down;
  logic                 fill_at_top;
  logic                 fill_one_short;
  logic                 ready_hold;
  logic                 ready_push;
  logic [255:0]         write_data;
  logic [255:0]         read_data;

  assign s_axis_tready = ready_q;
  assign push          = s_axis_tvalid && ready_q;

  // Input register
  // The port leaves too little of the cycle for any logic, so the record goes
  // to flops alone. The stamp is the cycle of acceptance, as before.
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    arrival <= narrow({cycle_count, s_axis_tdata[239:0]});
  end

  assign accepted    = arrival_valid;
  assign accepted_bx = arrival[5:0];
  assign accepted_by = arrival[11:6];

  // Route each arrival
  // A record with nothing ahead of it but a leaving head goes straight to the
  // head. The write enable cannot wait for the take, so such a record is also
  // written, and its word is skipped at once.
  assign head_free    = !rec_valid || rec_take;
  assign bypass       = arrival_valid && !read_held && !stored;
  assign write_enable = arrival_valid && (rec_valid || read_held || stored);
  assign skip         = bypass && rec_valid && rec_take;

  // Read ahead of the head
  assign read_enable = stored && !read_held;

  // Storage pointers
  // Six-bit pointers suffice, because the register files hold at most 63
  // records: the fill counts the input register, and a stored record is read
  // as soon as the macro output is free. The stored flag is a register so that
  // the macro enables stay shallow.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= 1'b0;
    end else begin
      if (write_enable) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (read_enable || skip) begin
        read_ptr <= read_ptr + 6'd1;
      end
      if (write_enable && !skip) begin
        stored <= 1'b1;
      end else if (read_enable) begin
        stored <= (write_ptr != read_ptr + 6'd1);
      end
    end
  end

  // Head state
  // The head's source select is a copy of read_held, so that its 166 mux
  // loads stay off the net that feeds the macro enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_held   <= 1'b0;
      head_select <= 1'b0;
      rec_valid   <= 1'b0;
    end else begin
      read_held   <= read_enable || (read_held && !head_free);
      head_select <= read_enable || (read_held && !head_free);
      rec_valid   <= !head_free || read_held || bypass;
    end
  end

  // Gate the head register
  logic head_clock;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read_held || arrival_valid),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_free) begin
      head <= head_select ? narrow(read_data) : arrival;
    end
  end

  assign rec_data = widen(head);

  // Occupancy
  // Both results are formed before the port's valid arrives, which then only
  // selects one of them.
  assign fill_up        = fill + 7'd1;
  assign fill_down      = fill - 7'd1;
  assign fill_at_top    = (fill == 7'(DEPTH));
  assign fill_one_short = (fill == 7'(DEPTH - 1));
  assign ready_push     = accept_enable && (rec_take || !fill_one_short);
  assign ready_hold     = accept_enable && (rec_take || !fill_at_top);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill    <= '0;
      ready_q <= 1'b0;
      empty   <= 1'b1;
    end else begin
      if (push && !rec_take) begin
        fill <= fill_up;
      end else if (!push && rec_take) begin
        fill <= fill_down;
      end
      ready_q <= push ? ready_push : ready_hold;
      empty   <= !push && (rec_take ? (fill == 7'd1) : (fill == 7'd0));
    end
  end

  // Storage, 64 bits per register file
  assign write_data = widen(arrival);

  for (genvar part = 0; part < 4; part++) begin : g_part
    regfile_64x64 u_regfile (
      .clk         (clk),
      .test_enable (test_enable),
      .ren         (read_enable),
      .raddr       (read_ptr),
      .rdata       (read_data[64*part +: 64]),
      .wen         (write_enable),
      .waddr       (write_ptr),
      .wdata       (write_data[64*part +: 64]),
      .wmask       ({64{1'b1}})
    );
  end

  // Check the storage pointers
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(stored && write_ptr == read_ptr))
        else $error("record_buffer register files full");
      assert (stored || write_ptr == read_ptr)
        else $error("record_buffer pointers apart with nothing stored");
    end
  end

endmodule
