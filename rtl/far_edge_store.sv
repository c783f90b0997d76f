// Far boundary edge store
module far_edge_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic [63:0] x_select,
  input  logic [63:0] y_select,
  input  logic        bz_parity,

  input  logic        write,
  input  logic [11:0] new_vertex,
  input  logic [95:0] value,

  output logic [95:0] far_value
);

  logic        edge_x;
  logic        edge_y;
  logic [7:0]  y_edge_data [2];
  logic [7:0]  x_edge_data [2];
  logic [1:0][63:0][7:0] y_edge;
  logic [1:0][63:0][7:0] x_edge;
  logic [7:0]  y_edge_read [2];
  logic [7:0]  x_edge_read [2];
  logic [7:0]  z_edge_x64;
  logic [7:0]  z_edge_y64;

  // Blocks on the far faces
  assign edge_x = x_select[63];
  assign edge_y = y_select[63];

  // Steer slot values to corner layers
  // Slots 6 and 1 sit in the block's own corner layer, slots 7 and 3 in the
  // layer above, so each layer array takes one of the pair.
  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      y_edge_data[layer] = (bz_parity == layer[0]) ? value[8*6 +: 8] : value[8*7 +: 8];
      x_edge_data[layer] = (bz_parity == layer[0]) ? value[8*1 +: 8] : value[8*3 +: 8];
    end
  end

  // Store y-edges at x = 64 and x-edges at y = 64 behind clock gates
  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    for (genvar index = 0; index < 64; index++) begin : g_index
      logic       y_write;
      logic       x_write;
      logic       y_clock;
      logic       x_clock;
      logic [7:0] y_vertex;
      logic [7:0] x_vertex;

      assign y_write = write && edge_x && y_select[index] &&
                       ((bz_parity == layer) ? new_vertex[6] : new_vertex[7]);
      assign x_write = write && edge_y && x_select[index] &&
                       ((bz_parity == layer) ? new_vertex[1] : new_vertex[3]);

      clock_gate u_y_gate (
        .clk         (clk),
        .enable      (y_write || rst),
        .test_enable (test_enable),
        .gated_clk   (y_clock)
      );

      clock_gate u_x_gate (
        .clk         (clk),
        .enable      (x_write || rst),
        .test_enable (test_enable),
        .gated_clk   (x_clock)
      );

      always_ff @(posedge y_clock) begin
        y_vertex <= y_edge_data[layer];
      end

      always_ff @(posedge x_clock) begin
        x_vertex <= x_edge_data[layer];
      end

      assign y_edge[layer][index] = y_vertex;
      assign x_edge[layer][index] = x_vertex;
    end
  end

  // Keep the last far z-edge of each face
  // A z-edge at x = 64 or y = 64 is written by slot 11 of one block and read
  // by slot 9 or 10 of the next block on that face in the same layer, so one
  // register per face is enough. No later block reads a far slot 9 or 10,
  // and a far slot 11 is never gathered, so those are not stored or read.
  always_ff @(posedge clk) begin
    if (write && new_vertex[11] && edge_x) begin
      z_edge_x64 <= value[8*11 +: 8];
    end
    if (write && new_vertex[11] && edge_y && !edge_x) begin
      z_edge_y64 <= value[8*11 +: 8];
    end
  end

  // Read both layers at the block position
  // Only slots 1 and 6 are gathered here. Slots 3 and 7 lie in the layer
  // above, which no earlier block has written. The position arrives as
  // one-hot selects registered at G1, so the read needs no decoder.
  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      y_edge_read[layer] = '0;
      x_edge_read[layer] = '0;
      for (int index = 0; index < 64; index++) begin
        y_edge_read[layer] |= y_edge[layer][index] & {8{y_select[index]}};
        x_edge_read[layer] |= x_edge[layer][index] & {8{x_select[index]}};
      end
    end
  end

  always_comb begin
    far_value = '0;
    far_value[8*1 +: 8]  = x_edge_read[bz_parity];
    far_value[8*6 +: 8]  = y_edge_read[bz_parity];
    far_value[8*9 +: 8]  = z_edge_x64;
    far_value[8*10 +: 8] = z_edge_y64;
  end

endmodule
