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

  logic [6:0]   write_ptr;
  logic [6:0]   read_ptr;
  logic [6:0]   read_ptr_next;
  logic [6:0]   fill;
  logic [6:0]   fill_next;
  logic         ready_q;
  logic         push;
  logic         read_enable;
  logic [255:0] write_data;
  logic [255:0] read_data;

  assign s_axis_tready = ready_q;
  assign push          = s_axis_tvalid && ready_q;

  // Stamp the record with the acceptance cycle
  assign write_data = {cycle_count, s_axis_tdata[239:0]};

  // Advance the head on a take
  assign read_ptr_next = rec_take ? read_ptr + 7'd1 : read_ptr;

  // Read the head only when it changes
  // The read port's clock runs only in read cycles, so the macro holds its
  // output until the next read. A take reads the record behind the head, and
  // a record that enters an empty buffer is read in the cycle after its write.
  // Both compares run ahead of rec_take.
  assign read_enable = rec_take ? (read_ptr + 7'd1 != write_ptr) : (!rec_valid && read_ptr != write_ptr);

  assign fill_next = fill + {6'd0, push} - {6'd0, rec_take};

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
      ready_q   <= 1'b0;
      rec_valid <= 1'b0;
      empty     <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 7'd1;
      end
      read_ptr  <= read_ptr_next;
      fill      <= fill_next;
      ready_q   <= accept_enable && (fill_next < 7'(DEPTH));
      rec_valid <= read_enable || (rec_valid && !rec_take);
      empty     <= (fill_next == 7'd0);
    end
  end

  // Acceptance report
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
    end else begin
      accepted <= push;
    end
  end

  always_ff @(posedge clk) begin
    accepted_bx <= s_axis_tdata[5:0];
    accepted_by <= s_axis_tdata[11:6];
  end

  // Storage, 64 bits per register file
  for (genvar part = 0; part < 4; part++) begin : g_part
    regfile_64x64 u_regfile (
      .clk         (clk),
      .test_enable (test_enable),
      .ren         (read_enable),
      .raddr       (read_ptr_next[5:0]),
      .rdata       (read_data[64*part +: 64]),
      .wen         (push),
      .waddr       (write_ptr[5:0]),
      .wdata       (write_data[64*part +: 64]),
      .wmask       ({64{1'b1}})
    );
  end

  assign rec_data = read_data;

endmodule
