// Activity probe
`timescale 1ns/1ps

// Count the cycles in which any bit of a register group changes
// The value is taken just before each clk edge, ahead of every register's
// update, and compared at the falling edge, so a gated clock reaching the
// group a delta later is still counted in its own cycle.
module change_count #(
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] previous;
  longint           changes = 0;

  always @(posedge activity_probe.bench.clk)
    previous = value;

  always @(negedge activity_probe.bench.clk)
    if (value != previous)
      changes++;

  final
    $display("PROBE change %m %0d %0d", WIDTH, changes);

endmodule

// Count the cycles in which a macro port is accessed
module access_count #(
  parameter string PORT = "ce"
) (
  input logic enable
);

  longint accesses = 0;

  always @(posedge activity_probe.bench.clk)
    if (enable)
      accesses++;

  final
    $display("PROBE access %m %s %0d", PORT, accesses);

endmodule

module activity_probe;

  trisoup_recon_tb bench ();

  longint cycles = 0;
  longint head_changes = 0;
  int     records = 0;

  // Count the cycles and the record buffer's head changes
  // The head changes after a take with a record behind it, and when a record
  // enters an empty buffer. Only a head that was written to the register
  // files costs a read, so the count bounds ren from above.
  always @(posedge bench.clk) begin
    logic push;
    logic take;
    cycles++;
    push = bench.dut.u_record_buffer.s_axis_tvalid && bench.dut.u_record_buffer.s_axis_tready;
    take = bench.dut.u_record_buffer.rec_take;
    if (bench.dut.u_record_buffer.rst) begin
      records = 0;
    end else begin
      if (take ? (records > 1 || push) : (records == 0 && push))
        head_changes++;
      records = records + int'(push) - int'(take);
    end
  end

  final begin
    $display("PROBE cycles %0d", cycles);
    $display("PROBE record_head_changes %0d", head_changes);
  end

endmodule

// Macro ports
bind sram_256x32 access_count #(.PORT ("ce")) probe_ce (.enable (ce));
bind sram_256x32 access_count #(.PORT ("we")) probe_we (.enable (we));
bind sram_64x256 access_count #(.PORT ("ce")) probe_ce (.enable (ce));
bind sram_64x256 access_count #(.PORT ("we")) probe_we (.enable (we));
bind regfile_32x46 access_count #(.PORT ("ren")) probe_ren (.enable (ren));
bind regfile_32x46 access_count #(.PORT ("wen")) probe_wen (.enable (wen));
bind regfile_64x64 access_count #(.PORT ("ren")) probe_ren (.enable (ren));
bind regfile_64x64 access_count #(.PORT ("wen")) probe_wen (.enable (wen));

// Record buffer
bind record_buffer change_count #(.WIDTH ($bits(arrival))) probe_arrival (.value (arrival));
bind record_buffer change_count #(.WIDTH ($bits(head))) probe_head (.value (head));
bind record_buffer change_count #(
  .WIDTH ($bits(arrival) + $bits(arrival_valid) + $bits(empty) + $bits(fill) + $bits(head) + $bits(head_select) +
          $bits(read_held) + $bits(read_ptr) + $bits(ready_q) + $bits(rec_valid) + $bits(stored) +
          $bits(write_ptr))
) probe_registers (
  .value ({>>{arrival, arrival_valid, empty, fill, head, head_select, read_held, read_ptr, ready_q, rec_valid,
              stored, write_ptr}})
);

// Edge store
bind edge_store change_count #(.WIDTH ($bits(entry_data))) probe_entry_data (.value ({>>{entry_data}}));
bind edge_store change_count #(.WIDTH ($bits(entry_word))) probe_entry_word (.value ({>>{entry_word}}));
bind edge_store change_count #(.WIDTH ($bits(block_merge_value))) probe_block_merge_value (.value ({>>{block_merge_value}}));
bind edge_store change_count #(
  .WIDTH ($bits(block_bx) + $bits(block_by) + $bits(block_byte) + $bits(block_bz) + $bits(block_far) +
          $bits(block_kind) + $bits(block_merge) + $bits(block_merge_value) + $bits(block_residual) +
          $bits(block_stamp) + $bits(block_value) + $bits(bypass_hit) + $bits(credits) + $bits(entry_data) +
          $bits(entry_pending) + $bits(entry_valid) + $bits(entry_word) + $bits(far_read) + $bits(gath_bx) +
          $bits(gath_by) + $bits(gath_bz) + $bits(gath_present) + $bits(gath_residual) + $bits(gath_stamp) +
          $bits(gath_valid) + $bits(gath_value) + $bits(idle) + $bits(merge) + $bits(new_count) +
          $bits(pending_count) + $bits(pending_low) + $bits(stage_g2) + $bits(stage_g3) + $bits(stage_g4) +
          $bits(stage_g5))
) probe_registers (
  .value ({>>{block_bx, block_by, block_byte, block_bz, block_far, block_kind, block_merge, block_merge_value,
              block_residual, block_stamp, block_value, bypass_hit, credits, entry_data, entry_pending,
              entry_valid, entry_word, far_read, gath_bx, gath_by, gath_bz, gath_present, gath_residual,
              gath_stamp, gath_valid, gath_value, idle, merge, new_count, pending_count, pending_low, stage_g2,
              stage_g3, stage_g4, stage_g5}})
);

// Gather crossbar
bind gather_crossbar change_count #(.WIDTH ($bits(return_word))) probe_return_word (.value ({>>{return_word}}));
bind gather_crossbar change_count #(.WIDTH ($bits(gather_word))) probe_gather_word (.value ({>>{gather_word}}));
bind gather_crossbar change_count #(.WIDTH ($bits(bank_addr))) probe_bank_addr (.value ({>>{bank_addr}}));
bind gather_crossbar change_count #(
  .WIDTH ($bits(bank_addr) + $bits(bank_ce) + $bits(bank_we) + $bits(defer) + $bits(gather_read) +
          $bits(gather_word) + $bits(parity) + $bits(read_g2) + $bits(return_word))
) probe_registers (
  .value ({>>{bank_addr, bank_ce, bank_we, defer, gather_read, gather_word, parity, read_g2, return_word}})
);

// Block assembly
bind block_assembly change_count #(.WIDTH ($bits(value_pipe))) probe_value_pipe (.value ({>>{value_pipe}}));
bind block_assembly change_count #(.WIDTH ($bits(triple_pipe))) probe_triple_pipe (.value ({>>{triple_pipe}}));
bind block_assembly change_count #(.WIDTH ($bits(divisor_pipe))) probe_divisor_pipe (.value ({>>{divisor_pipe}}));
bind block_assembly change_count #(.WIDTH ($bits(remainder_pipe))) probe_remainder_pipe (.value ({>>{remainder_pipe}}));
bind block_assembly change_count #(.WIDTH ($bits(position_pipe))) probe_position_pipe (.value ({>>{position_pipe}}));
bind block_assembly change_count #(.WIDTH ($bits(product_2))) probe_product_2 (.value ({>>{product_2}}));
bind block_assembly change_count #(.WIDTH ($bits(stamp_pipe))) probe_stamp_pipe (.value ({>>{stamp_pipe}}));
bind block_assembly change_count #(.WIDTH ($bits(quotient_pipe))) probe_quotient_pipe (.value ({>>{quotient_pipe}}));
bind block_assembly change_count #(
  .WIDTH ($bits(angle_9) + $bits(axis_2) + $bits(axis_3) + $bits(centroid_4) + $bits(centroid_5) +
          $bits(centroid_9) + $bits(centroid_pipe) + $bits(centroid_u_3) + $bits(centroid_v_3) +
          $bits(count_pipe) + $bits(divisor_5) + $bits(divisor_pipe) + $bits(high_1) + $bits(low_1) +
          $bits(magnitude_u_4) + $bits(magnitude_v_4) + $bits(mean_3) + $bits(negative_u_4) +
          $bits(negative_v_4) + $bits(position_pipe) + $bits(positive_u_4) + $bits(positive_v_4) +
          $bits(present_pipe) + $bits(product_2) + $bits(quadrant_5) + $bits(quadrant_pipe) +
          $bits(quotient_pipe) + $bits(reciprocal_1) + $bits(remainder_5) + $bits(remainder_pipe) +
          $bits(residual_pipe) + $bits(stamp_pipe) + $bits(sum_1) + $bits(triple_5) + $bits(triple_pipe) +
          $bits(valid_pipe) + $bits(value_pipe) + $bits(vertex_u_3) + $bits(vertex_v_3))
) probe_registers (
  .value ({>>{angle_9, axis_2, axis_3, centroid_4, centroid_5, centroid_9, centroid_pipe, centroid_u_3,
              centroid_v_3, count_pipe, divisor_5, divisor_pipe, high_1, low_1, magnitude_u_4, magnitude_v_4,
              mean_3, negative_u_4, negative_v_4, position_pipe, positive_u_4, positive_v_4, present_pipe,
              product_2, quadrant_5, quadrant_pipe, quotient_pipe, reciprocal_1, remainder_5, remainder_pipe,
              residual_pipe, stamp_pipe, sum_1, triple_5, triple_pipe, valid_pipe, value_pipe, vertex_u_3,
              vertex_v_3}})
);

// Vertex sort
bind vertex_sort change_count #(.WIDTH ($bits(vertex_pipe))) probe_vertex_pipe (.value ({>>{vertex_pipe}}));
bind vertex_sort change_count #(.WIDTH ($bits(sorted_3))) probe_sorted_3 (.value ({>>{sorted_3}}));
bind vertex_sort change_count #(.WIDTH ($bits(before_1))) probe_before_1 (.value ({>>{before_1}}));
bind vertex_sort change_count #(
  .WIDTH ($bits(before_1) + $bits(centroid_pipe) + $bits(count_pipe) + $bits(position_pipe) +
          $bits(present_pipe) + $bits(rank_2) + $bits(sorted_3) + $bits(stamp_pipe) + $bits(valid_pipe) +
          $bits(vertex_pipe))
) probe_registers (
  .value ({>>{before_1, centroid_pipe, count_pipe, position_pipe, present_pipe, rank_2, sorted_3, stamp_pipe,
              valid_pipe, vertex_pipe}})
);

// Triangle setup
bind triangle_setup change_count #(.WIDTH ($bits(queue_vertex))) probe_queue_vertex (.value ({>>{queue_vertex}}));
bind triangle_setup change_count #(.WIDTH ($bits(word_5))) probe_word_5 (.value ({>>{word_5}}));
bind triangle_setup change_count #(
  .WIDTH ($bits(corner_1) + $bits(corner_2) + $bits(corner_3) + $bits(corner_4) + $bits(credit_return) +
          $bits(edge_1_sign) + $bits(edge_1_size) + $bits(edge_2_sign) + $bits(edge_2_size) + $bits(flags_1) +
          $bits(flags_2) + $bits(flags_3) + $bits(flags_4) + $bits(index) + $bits(latency) +
          $bits(latency_valid) + $bits(lower_uv_3) + $bits(lower_vu_3) + $bits(negative_uv_3) +
          $bits(negative_uv_4) + $bits(negative_vu_3) + $bits(negative_vu_4) + $bits(occupancy) +
          $bits(position_1) + $bits(position_2) + $bits(position_3) + $bits(position_4) + $bits(product_uv_4)
          + $bits(product_vu_4) + $bits(queue_centroid) + $bits(queue_count) + $bits(queue_position) +
          $bits(queue_stamp) + $bits(queue_vertex) + $bits(read_pointer) + $bits(stamp_1) + $bits(stamp_2) +
          $bits(stamp_3) + $bits(stamp_4) + $bits(stamp_5) + $bits(tw_valid) + $bits(upper_uv_3) +
          $bits(upper_vu_3) + $bits(valid_1) + $bits(valid_2) + $bits(valid_3) + $bits(valid_4) +
          $bits(word_5) + $bits(write_pointer))
) probe_registers (
  .value ({>>{corner_1, corner_2, corner_3, corner_4, credit_return, edge_1_sign, edge_1_size, edge_2_sign,
              edge_2_size, flags_1, flags_2, flags_3, flags_4, index, latency, latency_valid, lower_uv_3,
              lower_vu_3, negative_uv_3, negative_uv_4, negative_vu_3, negative_vu_4, occupancy, position_1,
              position_2, position_3, position_4, product_uv_4, product_vu_4, queue_centroid, queue_count,
              queue_position, queue_stamp, queue_vertex, read_pointer, stamp_1, stamp_2, stamp_3, stamp_4,
              stamp_5, tw_valid, upper_uv_3, upper_vu_3, valid_1, valid_2, valid_3, valid_4, word_5, write_pointer}})
);

// Ray array
bind ray_array change_count #(.WIDTH ($bits(set0))) probe_set0 (.value ({>>{set0}}));
bind ray_array change_count #(.WIDTH ($bits(set1))) probe_set1 (.value ({>>{set1}}));
bind ray_array change_count #(.WIDTH ($bits(set2))) probe_set2 (.value ({>>{set2}}));
bind ray_array change_count #(.WIDTH ($bits(word0))) probe_word0 (.value ({>>{word0}}));
bind ray_array change_count #(.WIDTH ($bits(word1))) probe_word1 (.value ({>>{word1}}));
bind ray_array change_count #(.WIDTH ($bits(tag_position))) probe_tag_position (.value ({>>{tag_position}}));
bind ray_array change_count #(
  .WIDTH ($bits(block_half) + $bits(delay_depth_base) + $bits(delay_divisor) + $bits(delay_gamma1) +
          $bits(delay_gamma2) + $bits(delay_nonzero) + $bits(dispatch_axis) + $bits(edge_setting) +
          $bits(half_claim) + $bits(next_half) + $bits(out_block_end) + $bits(out_bx) + $bits(out_by) +
          $bits(out_bz) + $bits(out_half) + $bits(out_hit) + $bits(out_valid) + $bits(out_voxel) + $bits(set0)
          + $bits(set1) + $bits(set2) + $bits(set_count) + $bits(tag_axis) + $bits(tag_base) +
          $bits(tag_empty) + $bits(tag_end) + $bits(tag_half) + $bits(tag_position) + $bits(tag_valid) +
          $bits(tile_base) + $bits(word0) + $bits(word1) + $bits(word_count) + $bits(word_pending))
) probe_registers (
  .value ({>>{block_half, delay_depth_base, delay_divisor, delay_gamma1, delay_gamma2, delay_nonzero,
              dispatch_axis, edge_setting, half_claim, next_half, out_block_end, out_bx, out_by, out_bz, out_half,
              out_hit, out_valid, out_voxel, set0, set1, set2, set_count, tag_axis, tag_base, tag_empty, tag_end,
              tag_half, tag_position, tag_valid, tile_base, word0, word1, word_count, word_pending}})
);

// Ray coefficients
bind ray_coefficients change_count #(
  .WIDTH ($bits(alpha1) + $bits(alpha1_2) + $bits(alpha2) + $bits(alpha2_2) + $bits(beta1) + $bits(beta1_2) +
          $bits(beta2) + $bits(beta2_2) + $bits(depth_u1) + $bits(depth_u2) + $bits(depth_v1) +
          $bits(depth_v2) + $bits(divisor1) + $bits(divisor2) + $bits(gamma1_left) + $bits(gamma1_right) +
          $bits(gamma2_left) + $bits(gamma2_right) + $bits(height0) + $bits(height_high) + $bits(height_low) +
          $bits(hu0) + $bits(hu2) + $bits(hv0) + $bits(hv2) + $bits(nonzero1) + $bits(nonzero2) +
          $bits(offset_u_high) + $bits(offset_u_low) + $bits(offset_v_high) + $bits(offset_v_low) +
          $bits(out_alpha1) + $bits(out_alpha2) + $bits(out_beta1) + $bits(out_beta2) + $bits(out_depth_base)
          + $bits(out_depth_u) + $bits(out_depth_v) + $bits(out_divisor) + $bits(out_gamma1) +
          $bits(out_gamma2) + $bits(out_nonzero) + $bits(out_tag) + $bits(out_valid) + $bits(tag1) +
          $bits(tag2) + $bits(valid1) + $bits(valid2))
) probe_registers (
  .value ({>>{alpha1, alpha1_2, alpha2, alpha2_2, beta1, beta1_2, beta2, beta2_2, depth_u1, depth_u2, depth_v1,
              depth_v2, divisor1, divisor2, gamma1_left, gamma1_right, gamma2_left, gamma2_right, height0,
              height_high, height_low, hu0, hu2, hv0, hv2, nonzero1, nonzero2, offset_u_high, offset_u_low,
              offset_v_high, offset_v_low, out_alpha1, out_alpha2, out_beta1, out_beta2, out_depth_base,
              out_depth_u, out_depth_v, out_divisor, out_gamma1, out_gamma2, out_nonzero, out_tag, out_valid,
              tag1, tag2, valid1, valid2}})
);

// Ray lane
bind ray_lane change_count #(
  .WIDTH ($bits(alpha1_high) + $bits(alpha1_low) + $bits(alpha2_high) + $bits(alpha2_low) + $bits(beta1_high)
          + $bits(beta1_low) + $bits(beta2_high) + $bits(beta2_low) + $bits(column_u) + $bits(column_v) +
          $bits(depth) + $bits(depth_sum) + $bits(depth_u_high) + $bits(depth_u_low) + $bits(depth_v_high) +
          $bits(depth_v_low) + $bits(divisor3) + $bits(divisor4) + $bits(divisor5) + $bits(edge1) +
          $bits(edge2) + $bits(hit) + $bits(hit3) + $bits(hit4) + $bits(hit5) + $bits(lane_alpha1) +
          $bits(lane_alpha2) + $bits(lane_beta1) + $bits(lane_beta2) + $bits(lane_depth_u) +
          $bits(lane_depth_v) + $bits(quotient3) + $bits(quotient4) + $bits(quotient5) + $bits(remainder3) +
          $bits(remainder4) + $bits(remainder5) + $bits(saturate3) + $bits(saturate4) + $bits(saturate5) +
          $bits(select0) + $bits(select1) + $bits(select2))
) probe_registers (
  .value ({>>{alpha1_high, alpha1_low, alpha2_high, alpha2_low, beta1_high, beta1_low, beta2_high, beta2_low,
              column_u, column_v, depth, depth_sum, depth_u_high, depth_u_low, depth_v_high, depth_v_low,
              divisor3, divisor4, divisor5, edge1, edge2, hit, hit3, hit4, hit5, lane_alpha1, lane_alpha2,
              lane_beta1, lane_beta2, lane_depth_u, lane_depth_v, quotient3, quotient4, quotient5, remainder3,
              remainder4, remainder5, saturate3, saturate4, saturate5, select0, select1, select2}})
);

// Hit merge
bind hit_merge change_count #(.WIDTH ($bits(queue_place))) probe_queue_place (.value ({>>{queue_place}}));
bind hit_merge change_count #(
  .WIDTH ($bits(bank_wen) + $bits(full_bx) + $bits(full_by) + $bits(full_bz) + $bits(full_half) +
          $bits(full_valid) + $bits(full_wait) + $bits(half_position) + $bits(head_end) + $bits(head_half) +
          $bits(head_pending) + $bits(head_place) + $bits(head_valid) + $bits(queue_count) + $bits(queue_end)
          + $bits(queue_half) + $bits(queue_hit) + $bits(queue_place) + $bits(read_ptr) + $bits(write_bit) +
          $bits(write_half) + $bits(write_lane) + $bits(write_ptr) + $bits(write_word))
) probe_registers (
  .value ({>>{bank_wen, full_bx, full_by, full_bz, full_half, full_valid, full_wait, half_position, head_end,
              head_half, head_pending, head_place, head_valid, queue_count, queue_end, queue_half, queue_hit,
              queue_place, read_ptr, write_bit, write_half, write_lane, write_ptr, write_word}})
);

// Point scan
bind point_scan change_count #(.WIDTH ($bits(m_axis_tdata))) probe_m_axis_tdata (.value (m_axis_tdata));
bind point_scan change_count #(.WIDTH ($bits(skid_data))) probe_skid_data (.value (skid_data));
bind point_scan change_count #(.WIDTH ($bits(word_data))) probe_word_data (.value ({>>{word_data}}));
bind point_scan change_count #(
  .WIDTH ($bits(base_x) + $bits(base_y) + $bits(base_z) + $bits(block_sent) + $bits(fetch_addr) +
          $bits(fetch_last) + $bits(fetch_valid) + $bits(flush) + $bits(full_pending) + $bits(full_position) +
          $bits(group_bank) + $bits(group_bit) + $bits(group_count) + $bits(group_end) + $bits(group_half) +
          $bits(group_valid) + $bits(group_word) + $bits(half_free) + $bits(half_in_use) + $bits(halves_ready) +
          $bits(m_axis_tdata) + $bits(m_axis_tkeep) + $bits(m_axis_tlast) + $bits(m_axis_tvalid) +
          $bits(next_half) + $bits(pack_count) + $bits(pack_half) + $bits(pack_place) + $bits(read_active) +
          $bits(read_half) + $bits(read_word) + $bits(scan_clear) + $bits(scan_last) + $bits(scan_raddr) +
          $bits(scan_ren) + $bits(segment) + $bits(segment_bank) + $bits(segment_final) + $bits(segment_half) +
          $bits(segment_last) + $bits(segment_valid) + $bits(segment_word) + $bits(skid_data) +
          $bits(skid_keep) + $bits(skid_last) + $bits(skid_valid) + $bits(word_banks) + $bits(word_data) +
          $bits(word_half) + $bits(word_index) + $bits(word_last) + $bits(word_valid))
) probe_registers (
  .value ({>>{base_x, base_y, base_z, block_sent, fetch_addr, fetch_last, fetch_valid, flush, full_pending,
              full_position, group_bank, group_bit, group_count, group_end, group_half, group_valid, group_word,
              half_free, half_in_use, halves_ready, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tvalid,
              next_half, pack_count, pack_half, pack_place, read_active, read_half, read_word, scan_clear,
              scan_last, scan_raddr, scan_ren, segment, segment_bank, segment_final, segment_half, segment_last,
              segment_valid, segment_word, skid_data, skid_keep, skid_last, skid_valid, word_banks, word_data,
              word_half, word_index, word_last, word_valid}})
);
