// APB registers and settings sender
module apb_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic [7:0]  lane_count,
  output logic        send_request,
  input  logic        send_acknowledge,
  input  logic        reload_request,
  output logic [63:0] settings_hold,
  output logic        status_request,
  input  logic        status_acknowledge,
  input  logic [50:0] status_hold
);

  localparam logic [31:0] IDENTIFIER = 32'h5452_4331;

  logic        access;
  logic        write_access;
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        write_enable;

  logic [1:0]  edge_code;
  logic [15:0] origin_x;
  logic [15:0] origin_y;
  logic [15:0] origin_z;
  logic [6:0]  layer_width;
  logic [6:0]  layer_height;
  logic        apply_pending;
  logic        apply_sending;

  logic [1:0]  settle_count;
  logic        settled;

  logic        send_acknowledge_seen;
  logic        reload_request_seen;
  logic        send_start;

  logic        status_acknowledge_seen;
  logic        settings_valid;
  logic        idle;
  logic        range_error;
  logic [15:0] latency;
  logic [15:0] accepted_count;
  logic [15:0] sent_count;

  // Synchronize the clk-side handshake signals
  sync_2ff u_send_acknowledge_sync (
    .clk (clk),
    .rst (rst),
    .d   (send_acknowledge),
    .q   (send_acknowledge_seen)
  );

  sync_2ff u_reload_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (reload_request),
    .q   (reload_request_seen)
  );

  sync_2ff u_status_acknowledge_sync (
    .clk (clk),
    .rst (rst),
    .d   (status_acknowledge),
    .q   (status_acknowledge_seen)
  );

  // Hold off both handshakes for three cycles after reset. The synchronizers
  // read low while they are reset, even where the clk side still holds an
  // acknowledge from before this reset (clk may be stopped), so a request may
  // rise only once they carry the acknowledge's real level.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = &settle_count;

  // Answer in the setup phase, or at once for an access left waiting by reset
  assign access = psel && !(penable && pready);
  assign write_access = access && pwrite;

  // Decode address
  always_comb begin
    read_value = 32'd0;
    mapped = 1'b1;
    writable = 1'b0;
    case (paddr)
      12'h000: read_value = IDENTIFIER;
      12'h004: read_value = {24'd0, lane_count};
      12'h008: begin
        read_value = {31'd0, apply_pending || apply_sending};
        writable = 1'b1;
      end
      12'h00C: read_value = {29'd0, range_error, idle, settings_valid};
      12'h010: begin
        read_value = {30'd0, edge_code};
        writable = 1'b1;
      end
      12'h014: begin
        read_value = {16'd0, origin_x};
        writable = 1'b1;
      end
      12'h018: begin
        read_value = {16'd0, origin_y};
        writable = 1'b1;
      end
      12'h01C: begin
        read_value = {16'd0, origin_z};
        writable = 1'b1;
      end
      12'h020: begin
        read_value = {17'd0, layer_height, 1'b0, layer_width};
        writable = 1'b1;
      end
      12'h024: read_value = {16'd0, latency};
      12'h028: read_value = {sent_count, accepted_count};
      default: mapped = 1'b0;
    endcase
  end

  assign write_enable = write_access && writable;

  // Register read data and response
  always_ff @(posedge clk) begin
    if (rst) begin
      prdata <= 32'd0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= access;
      pslverr <= access && (!mapped || (pwrite && !writable));
      if (access) begin
        prdata <= pwrite ? 32'd0 : read_value;
      end
    end
  end

  // Write settings registers
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_code <= 2'd1;
      origin_x <= 16'd0;
      origin_y <= 16'd0;
      origin_z <= 16'd0;
      layer_width <= 7'h40;
      layer_height <= 7'h40;
    end else if (write_enable) begin
      if (paddr == 12'h010 && pwdata[1:0] != 2'd3) begin
        edge_code <= pwdata[1:0];
      end
      if (paddr == 12'h014) begin
        origin_x <= pwdata[15:0];
      end
      if (paddr == 12'h018) begin
        origin_y <= pwdata[15:0];
      end
      if (paddr == 12'h01C) begin
        origin_z <= pwdata[15:0];
      end
      if (paddr == 12'h020) begin
        layer_width <= pwdata[6:0];
        layer_height <= pwdata[14:8];
      end
    end
  end

  // Start a send only when both handshake signals are low
  assign send_start = settled && !send_request && !send_acknowledge_seen && (apply_pending || reload_request_seen);

  // Track APPLY until its send is acknowledged
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_pending <= 1'b0;
      apply_sending <= 1'b0;
    end else begin
      if (send_start) begin
        apply_sending <= apply_pending;
      end else if (send_request && send_acknowledge_seen) begin
        apply_sending <= 1'b0;
      end
      if (write_enable && paddr == 12'h008 && pwdata[0]) begin
        apply_pending <= 1'b1;
      end else if (send_start) begin
        apply_pending <= 1'b0;
      end
    end
  end

  // Raise and drop the send request
  always_ff @(posedge clk) begin
    if (rst) begin
      send_request <= 1'b0;
    end else if (send_start) begin
      send_request <= 1'b1;
    end else if (send_acknowledge_seen) begin
      send_request <= 1'b0;
    end
  end

  // Load the hold register as the request rises. It has no reset, because
  // an APB reset must not change it while the clk side may still read it.
  always_ff @(posedge clk) begin
    if (send_start) begin
      settings_hold <= {layer_height, layer_width, origin_z, origin_y, origin_x, edge_code};
    end
  end

  // Run the status handshake continuously
  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (settled && !status_request && !status_acknowledge_seen) begin
      status_request <= 1'b1;
    end else if (status_request && status_acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  // Capture status while the acknowledge holds it stable
  always_ff @(posedge clk) begin
    if (rst) begin
      settings_valid <= 1'b0;
      idle <= 1'b0;
      range_error <= 1'b0;
      latency <= 16'd0;
      accepted_count <= 16'd0;
      sent_count <= 16'd0;
    end else if (status_request && status_acknowledge_seen) begin
      settings_valid <= status_hold[0];
      idle <= status_hold[1];
      range_error <= status_hold[2];
      latency <= status_hold[18:3];
      accepted_count <= status_hold[34:19];
      sent_count <= status_hold[50:35];
    end
  end

endmodule
