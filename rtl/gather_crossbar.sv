// Edge store gather hub
module gather_crossbar (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         issue,
  input  logic [2:0]   issue_parity,
  input  logic [23:0]  issue_read,
  input  logic [191:0] issue_word,
  output logic [23:0]  read_g2,

  input  logic         stage_g2,
  input  logic         stage_g3,
  input  logic         stage_g4,

  input  logic [23:0]  commit_next,
  input  logic [191:0] commit_word,
  output logic [23:0]  defer_next,

  output logic [23:0]  bank_ce,
  output logic [23:0]  bank_we,
  output logic [191:0] bank_addr,
  input  logic [767:0] bank_rdata,

  output logic [23:0]  gather_read,
  output logic [191:0] gather_word,
  output logic [767:0] return_word,

  input  logic [191:0] bank_vertex,
  output logic [95:0]  slot_vertex
);

  logic [2:0]  parity;
  logic [23:0] defer;
  logic [23:0] capture;

  // Hold the in-flight gather
  logic gather_clock;

  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    parity      <= issue_parity;
    gather_word <= issue_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_read <= '0;
      read_g2     <= '0;
    end else begin
      if (issue) begin
        gather_read <= issue_read;
      end
      read_g2 <= issue ? issue_read : '0;
    end
  end

  // Defer the read of the bank that the write port takes at G2
  assign defer_next = read_g2 & bank_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      defer <= '0;
    end else if (stage_g2) begin
      defer <= defer_next;
    end
  end

  // Drive the bank pins from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= commit_next | defer_next | (issue ? issue_read : '0);
      bank_we <= commit_next;
    end
  end

  for (genvar bank = 0; bank < 24; bank++) begin : g_request
    always_ff @(posedge clk) begin
      if (commit_next[bank]) begin
        bank_addr[8*bank +: 8] <= commit_word[8*bank +: 8];
      end else if (defer_next[bank]) begin
        bank_addr[8*bank +: 8] <= gather_word[8*bank +: 8];
      end else begin
        bank_addr[8*bank +: 8] <= issue_word[8*bank +: 8];
      end
    end
  end

  // Capture read data at G3, or at G4 for the deferred bank
  assign capture = stage_g3 ? (gather_read & ~defer) :
                   stage_g4 ? defer : '0;

  // Never write the deferred bank during its read
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(stage_g3 && (bank_we & defer) != '0))
        else $error("gather_crossbar writes the bank of the deferred read");
    end
  end

  for (genvar bank = 0; bank < 24; bank++) begin : g_return
    logic        return_clock;
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[bank]),
      .test_enable (test_enable),
      .gated_clk   (return_clock)
    );

    always_ff @(posedge return_clock) begin
      word <= bank_rdata[32*bank +: 32];
    end

    assign return_word[32*bank +: 32] = word;
  end

  // Route bank bytes back to slots
  // Slot 4a + 2dv + du sits in bank 8a + 4px + 2py + pz, where the corner
  // parity along the edge axis is the block's and the other two are offset
  // by du along u and dv along v. The parity is decoded once, so each slot
  // takes its byte through one AND-OR level instead of a mux tree.
  logic [7:0] corner_select;

  always_comb begin
    for (int corner = 0; corner < 8; corner++) begin
      corner_select[corner] = ({parity[0], parity[1], parity[2]} == 3'(corner));
    end
  end

  for (genvar slot = 0; slot < 12; slot++) begin : g_slot
    localparam int AXIS = slot / 4;
    localparam int DU   = slot % 2;
    localparam int DV   = (slot / 2) % 2;
    localparam int FLIP = DU * (4 >> ((AXIS + 1) % 3)) + DV * (4 >> ((AXIS + 2) % 3));

    always_comb begin
      slot_vertex[8*slot +: 8] = '0;
      for (int corner = 0; corner < 8; corner++) begin
        slot_vertex[8*slot +: 8] |= bank_vertex[8*(8*AXIS + (corner ^ FLIP)) +: 8] & {8{corner_select[corner]}};
      end
    end
  end

endmodule
