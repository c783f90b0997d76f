// Triangle ping-pong buffer
module triangle_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         tw_valid,
  input  logic         tw_first,
  input  logic         tw_last,
  input  logic [255:0] tw_data,
  output logic         tw_ready,
  output logic         tr_available,
  input  logic         tr_take,
  output logic [255:0] tr_data,
  output logic         tr_data_valid
);

  localparam int WORDS = 64;
  localparam int BLOCK_WORDS = 12;

  logic       write_select;
  logic [6:0] write_count;
  logic       in_block;
  logic [6:0] read_length;
  logic [6:0] read_pointer;
  logic       read_select;

  // Flags of the next state, kept in registers so that tw_ready stays shallow
  logic       read_done;
  logic       write_loaded;
  logic       room_for_block;
  logic       room_for_word;

  logic       swap;
  logic       write_enable;
  logic       read_enable;
  logic       select_next;
  logic [6:0] write_count_next;
  logic       in_block_next;
  logic [6:0] read_length_next;
  logic [6:0] read_pointer_next;

  // Swap when the reader is done and the writer sits between blocks
  assign swap = read_done && write_loaded && !in_block;
  assign tw_ready = !swap && (!tw_valid || (tw_first ? room_for_block : room_for_word));
  assign write_enable = tw_valid && tw_ready;
  assign tr_available = !read_done;
  assign read_enable = tr_take && tr_available;

  always_comb begin
    select_next = write_select;
    write_count_next = write_count;
    in_block_next = in_block;
    read_length_next = read_length;
    read_pointer_next = read_pointer;
    if (swap) begin
      select_next = !write_select;
      write_count_next = '0;
      read_length_next = write_count;
      read_pointer_next = '0;
    end else begin
      if (write_enable) begin
        write_count_next = write_count + 7'd1;
        in_block_next = !tw_last;
      end
      if (read_enable) begin
        read_pointer_next = read_pointer + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= 1'b0;
      write_count <= '0;
      in_block <= 1'b0;
      read_length <= '0;
      read_pointer <= '0;
      read_select <= 1'b0;
      tr_data_valid <= 1'b0;
      read_done <= 1'b1;
      write_loaded <= 1'b0;
      room_for_block <= 1'b1;
      room_for_word <= 1'b1;
    end else begin
      write_select <= select_next;
      write_count <= write_count_next;
      in_block <= in_block_next;
      read_length <= read_length_next;
      read_pointer <= read_pointer_next;
      if (read_enable) begin
        read_select <= !write_select;
      end
      tr_data_valid <= read_enable;
      read_done <= read_pointer_next == read_length_next;
      write_loaded <= write_count_next != 7'd0;
      room_for_block <= write_count_next <= 7'(WORDS - BLOCK_WORDS);
      room_for_word <= write_count_next != 7'(WORDS);
    end
  end

  // Bank ports: the writer owns one bank, the reader the other
  logic [255:0] read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       owned_by_writer;
    logic       enable;
    logic [5:0] address;

    assign owned_by_writer = write_select == 1'(bank);
    assign enable = owned_by_writer ? write_enable : read_enable;
    assign address = owned_by_writer ? write_count[5:0] : read_pointer[5:0];

    sram_64x256 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .ce          (enable),
      .we          (owned_by_writer && write_enable),
      .addr        (address),
      .wdata       (tw_data),
      .rdata       (read_data[bank])
    );
  end

  assign tr_data = read_select ? read_data[1] : read_data[0];

endmodule
