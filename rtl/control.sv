// Clock-domain control and settings copy
module control (
  input  logic        clk,
  input  logic        rst,
  input  logic        send_request,
  output logic        send_acknowledge,
  output logic        reload_request,
  input  logic [63:0] settings_hold,
  input  logic        status_request,
  output logic        status_acknowledge,
  output logic [50:0] status_hold,
  input  logic        accepted,
  input  logic [5:0]  accepted_bx,
  input  logic [5:0]  accepted_by,
  input  logic        block_sent,
  input  logic        latency_valid,
  input  logic [15:0] latency,
  input  logic        clear_done,
  output logic        accept_enable,
  output logic [15:0] cycle_count,
  output logic [1:0]  edge_code,
  output logic [15:0] origin_x,
  output logic [15:0] origin_y,
  output logic [15:0] origin_z
);

  logic        send_request_seen;
  logic        status_request_seen;
  logic [5:0]  settle_count;
  logic        settled;
  logic        send_request_low_seen;
  logic        send_pending;
  logic        send_stale;
  logic [1:0]  pending_age;
  logic        settings_take;
  logic        settings_valid;
  logic [7:0]  blocks_in_flight;
  logic        idle;
  logic        range_error;
  logic [15:0] last_latency;
  logic [15:0] accepted_count;
  logic [15:0] sent_count;
  logic [6:0]  layer_width;
  logic [6:0]  layer_height;

  // Synchronize the APB-side requests
  sync_2ff u_send_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (send_request),
    .q   (send_request_seen)
  );

  sync_2ff u_status_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (status_request),
    .q   (status_request_seen)
  );

  // Count cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // Hold off both handshakes for 63 cycles (45 ns) after reset. An
  // acknowledge cut short by this reset may still be seen by the APB side
  // for up to three apb_pclk cycles, and the status hold must not change
  // under that capture. The wait also lets an APB reset asserted together
  // with rst_n reach the APB registers before the reload is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 6'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  assign settled = &settle_count;

  // Note a low request once the synchronizer carries real samples, from the
  // third cycle after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      send_request_low_seen <= 1'b0;
    end else if (!send_request_seen && settle_count >= 6'd2) begin
      send_request_low_seen <= 1'b1;
    end
  end

  // Wait for the pipeline to drain before taking a send
  assign send_pending = send_request_seen && !send_acknowledge && settled;

  // Acknowledge without taking a request not seen low since reset, whose
  // hold was loaded before the reset. The APB side then starts the reload
  // from its registers. The age counts only the other requests, which keeps
  // this flag off the path of the take.
  assign send_stale = send_pending && !send_request_low_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_age <= 2'd0;
    end else if (!send_pending || !send_request_low_seen) begin
      pending_age <= 2'd0;
    end else if (pending_age != 2'd3) begin
      pending_age <= pending_age + 2'd1;
    end
  end

  // Take the send four cycles after it is seen. By then s_axis_tready has
  // been low for two cycles, so the last record accepted is counted.
  assign settings_take = send_pending && pending_age == 2'd3 && blocks_in_flight == 8'd0;

  // Acknowledge the send
  always_ff @(posedge clk) begin
    if (rst) begin
      send_acknowledge <= 1'b0;
      settings_valid <= 1'b0;
      reload_request <= 1'b0;
    end else begin
      if (settings_take) begin
        send_acknowledge <= 1'b1;
        settings_valid <= 1'b1;
      end else if (send_stale) begin
        send_acknowledge <= 1'b1;
      end else if (!send_request_seen) begin
        send_acknowledge <= 1'b0;
      end
      reload_request <= !settings_valid;
    end
  end

  // Copy the held settings
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_code <= 2'd1;
      origin_x <= 16'd0;
      origin_y <= 16'd0;
      origin_z <= 16'd0;
      layer_width <= 7'h40;
      layer_height <= 7'h40;
    end else if (settings_take) begin
      edge_code <= settings_hold[1:0];
      origin_x <= settings_hold[17:2];
      origin_y <= settings_hold[33:18];
      origin_z <= settings_hold[49:34];
      layer_width <= settings_hold[56:50];
      layer_height <= settings_hold[63:57];
    end
  end

  assign accept_enable = settings_valid && !send_pending && clear_done;

  // Count blocks in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_in_flight <= 8'd0;
    end else if (accepted && !block_sent) begin
      blocks_in_flight <= blocks_in_flight + 8'd1;
    end else if (block_sent && !accepted) begin
      blocks_in_flight <= blocks_in_flight - 8'd1;
    end
  end

  assign idle = blocks_in_flight == 8'd0;

  // Collect status
  always_ff @(posedge clk) begin
    if (rst) begin
      range_error <= 1'b0;
      last_latency <= 16'd0;
      accepted_count <= 16'd0;
      sent_count <= 16'd0;
    end else begin
      if (accepted && ({1'b0, accepted_bx} >= layer_width || {1'b0, accepted_by} >= layer_height)) begin
        range_error <= 1'b1;
      end
      if (latency_valid) begin
        last_latency <= latency;
      end
      if (accepted) begin
        accepted_count <= accepted_count + 16'd1;
      end
      if (block_sent) begin
        sent_count <= sent_count + 16'd1;
      end
    end
  end

  // Answer the status request. The hold has no reset, because a reset of
  // this side must not change it while the APB side may still capture it.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_acknowledge <= 1'b0;
    end else if (status_request_seen && !status_acknowledge && settled) begin
      status_acknowledge <= 1'b1;
    end else if (!status_request_seen) begin
      status_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_request_seen && !status_acknowledge && settled) begin
      status_hold <= {sent_count, accepted_count, last_latency, range_error, idle, settings_valid};
    end
  end

endmodule
