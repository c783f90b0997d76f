// Clock gate probe
`timescale 1ns/1ps

module gate_probe;

  trisoup_recon_tb bench ();

  localparam int LANES = 6;

  // Count the cycles in which the lanes take or hold a ray
  longint cycles = 0;
  longint issue_cycles = 0;
  longint busy_cycles = 0;
  longint stage_cycles [1:7];
  longint lane_change_cycles = 0;
  logic [1023:0] lane_state;
  logic [1023:0] lane_state_before = '0;

  initial begin
    for (int stage = 1; stage <= 7; stage++)
      stage_cycles[stage] = 0;
  end

  // Gather the registers of lane 0 to see when any of them changes
  always_comb begin
    lane_state = 1024'({
      bench.dut.u_ray_array.g_lane[0].u_lane.lane_alpha1, bench.dut.u_ray_array.g_lane[0].u_lane.lane_beta1,
      bench.dut.u_ray_array.g_lane[0].u_lane.lane_alpha2, bench.dut.u_ray_array.g_lane[0].u_lane.lane_beta2,
      bench.dut.u_ray_array.g_lane[0].u_lane.lane_depth_u, bench.dut.u_ray_array.g_lane[0].u_lane.lane_depth_v,
      bench.dut.u_ray_array.g_lane[0].u_lane.column_u, bench.dut.u_ray_array.g_lane[0].u_lane.column_v,
      bench.dut.u_ray_array.g_lane[0].u_lane.select0,
      bench.dut.u_ray_array.g_lane[0].u_lane.alpha1_low, bench.dut.u_ray_array.g_lane[0].u_lane.alpha1_high,
      bench.dut.u_ray_array.g_lane[0].u_lane.beta1_low, bench.dut.u_ray_array.g_lane[0].u_lane.beta1_high,
      bench.dut.u_ray_array.g_lane[0].u_lane.alpha2_low, bench.dut.u_ray_array.g_lane[0].u_lane.alpha2_high,
      bench.dut.u_ray_array.g_lane[0].u_lane.beta2_low, bench.dut.u_ray_array.g_lane[0].u_lane.beta2_high,
      bench.dut.u_ray_array.g_lane[0].u_lane.depth_u_low, bench.dut.u_ray_array.g_lane[0].u_lane.depth_u_high,
      bench.dut.u_ray_array.g_lane[0].u_lane.depth_v_low, bench.dut.u_ray_array.g_lane[0].u_lane.depth_v_high,
      bench.dut.u_ray_array.g_lane[0].u_lane.select1,
      bench.dut.u_ray_array.g_lane[0].u_lane.edge1, bench.dut.u_ray_array.g_lane[0].u_lane.edge2,
      bench.dut.u_ray_array.g_lane[0].u_lane.depth_sum, bench.dut.u_ray_array.g_lane[0].u_lane.select2,
      bench.dut.u_ray_array.g_lane[0].u_lane.hit3, bench.dut.u_ray_array.g_lane[0].u_lane.saturate3,
      bench.dut.u_ray_array.g_lane[0].u_lane.quotient3, bench.dut.u_ray_array.g_lane[0].u_lane.remainder3,
      bench.dut.u_ray_array.g_lane[0].u_lane.divisor3,
      bench.dut.u_ray_array.g_lane[0].u_lane.hit4, bench.dut.u_ray_array.g_lane[0].u_lane.saturate4,
      bench.dut.u_ray_array.g_lane[0].u_lane.quotient4, bench.dut.u_ray_array.g_lane[0].u_lane.remainder4,
      bench.dut.u_ray_array.g_lane[0].u_lane.divisor4,
      bench.dut.u_ray_array.g_lane[0].u_lane.hit5, bench.dut.u_ray_array.g_lane[0].u_lane.saturate5,
      bench.dut.u_ray_array.g_lane[0].u_lane.quotient5, bench.dut.u_ray_array.g_lane[0].u_lane.remainder5,
      bench.dut.u_ray_array.g_lane[0].u_lane.divisor5,
      bench.dut.u_ray_array.g_lane[0].u_lane.hit, bench.dut.u_ray_array.g_lane[0].u_lane.depth});
  end

  always @(posedge bench.clk) begin
    cycles++;
    if (bench.dut.u_ray_array.issue)
      issue_cycles++;
    if (bench.dut.u_ray_array.issue || bench.dut.u_ray_array.tag_valid != '0)
      busy_cycles++;
    for (int stage = 1; stage <= 7; stage++)
      if (bench.dut.u_ray_array.tag_valid[stage])
        stage_cycles[stage]++;
    if (lane_state !== lane_state_before)
      lane_change_cycles++;
    lane_state_before = lane_state;
  end

  // Report at the end of the run
  final begin
    $display("PROBE cycles %0d", cycles);
    $display("PROBE lane_issue %0d", issue_cycles);
    $display("PROBE lane_busy %0d", busy_cycles);
    for (int stage = 1; stage <= 7; stage++)
      $display("PROBE lane_stage%0d %0d", stage, stage_cycles[stage]);
    $display("PROBE lane0_changed %0d", lane_change_cycles);
  end

endmodule

// Count the cycles in which a clock gate is open
module gate_count (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint open_cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable)
      open_cycles++;
  end

  final $display("PROBE gate %m %0d of %0d", open_cycles, cycles);

endmodule

bind clock_gate gate_count u_count (.clk (clk), .enable (enable));
