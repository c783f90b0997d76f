// Trisoup reconstructor
module trisoup_recon #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [191:0] m_axis_tdata,
  output logic [23:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic apb_clk;
  logic rst;
  logic apb_rst;

  // Crossings
  logic        send_request;
  logic        send_acknowledge;
  logic        reload_request;
  logic [63:0] settings_hold;
  logic        status_request;
  logic        status_acknowledge;
  logic [50:0] status_hold;

  // Settings and control
  logic        accept_enable;
  logic [15:0] cycle_count;
  logic [1:0]  edge_code;
  logic [15:0] origin_x;
  logic [15:0] origin_y;
  logic [15:0] origin_z;

  // Record buffer
  logic         rec_valid;
  logic [255:0] rec_data;
  logic         rec_take;
  logic         accepted;
  logic [5:0]   accepted_bx;
  logic [5:0]   accepted_by;

  // Edge store
  logic         credit_return;
  logic         gath_valid;
  logic [11:0]  gath_present;
  logic [95:0]  gath_value;
  logic [5:0]   gath_bx;
  logic [5:0]   gath_by;
  logic [9:0]   gath_bz;
  logic [7:0]   gath_residual;
  logic [15:0]  gath_stamp;

  // Assembly
  logic         asm_valid;
  logic [3:0]   asm_n;
  logic [11:0]  asm_present;
  logic [323:0] asm_vertex;
  logic [119:0] asm_angle;
  logic [26:0]  asm_centroid;
  logic [5:0]   asm_bx;
  logic [5:0]   asm_by;
  logic [9:0]   asm_bz;
  logic [15:0]  asm_stamp;

  // Sort
  logic         sort_valid;
  logic [3:0]   sort_n;
  logic [323:0] sort_vertex;
  logic [26:0]  sort_centroid;
  logic [5:0]   sort_bx;
  logic [5:0]   sort_by;
  logic [9:0]   sort_bz;
  logic [15:0]  sort_stamp;

  // Triangle setup and buffer
  logic         tw_valid;
  logic         tw_first;
  logic         tw_last;
  logic [255:0] tw_data;
  logic         tw_ready;
  logic         latency_valid;
  logic [15:0]  latency;
  logic         tr_available;
  logic         tr_take;
  logic [255:0] tr_data;
  logic         tr_data_valid;

  // Ray array
  logic [1:0]          half_free;
  logic [1:0]          half_claim;
  logic                out_valid;
  logic [LANES-1:0]    out_hit;
  logic [12*LANES-1:0] out_voxel;
  logic                out_half;
  logic                out_block_end;
  logic [5:0]          out_bx;
  logic [5:0]          out_by;
  logic [9:0]          out_bz;
  logic                merge_stall;

  // Hit merge and bitmap
  logic [7:0]   bank_wen;
  logic [39:0]  bank_waddr;
  logic [255:0] bank_wmask;
  logic [7:0]   bank_write_busy;
  logic         full_valid;
  logic         full_half;
  logic [5:0]   full_bx;
  logic [5:0]   full_by;
  logic [9:0]   full_bz;
  logic         clear_done;
  logic         scan_ren;
  logic [4:0]   scan_raddr;
  logic [255:0] scan_rdata;
  logic         scan_clear;
  logic [4:0]   scan_clear_addr;

  // Point scan
  logic block_sent;

  // Clock the APB domain from clk in test mode
  clock_mux u_apb_clock_mux (
    .clk_func    (apb_pclk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (apb_clk)
  );

  // Synchronize resets
  reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .reset_n   (apb_presetn),
    .test_mode (test_mode),
    .reset     (apb_rst)
  );

  // APB registers
  apb_regs u_apb_regs (
    .clk                (apb_clk),
    .rst                (apb_rst),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .lane_count         (8'(LANES)),
    .send_request       (send_request),
    .send_acknowledge   (send_acknowledge),
    .reload_request     (reload_request),
    .settings_hold      (settings_hold),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_hold        (status_hold)
  );

  // Settings copy, counters and status
  control u_control (
    .clk                (clk),
    .rst                (rst),
    .send_request       (send_request),
    .send_acknowledge   (send_acknowledge),
    .reload_request     (reload_request),
    .settings_hold      (settings_hold),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_hold        (status_hold),
    .accepted           (accepted),
    .accepted_bx        (accepted_bx),
    .accepted_by        (accepted_by),
    .block_sent         (block_sent),
    .latency_valid      (latency_valid),
    .latency            (latency),
    .clear_done         (clear_done),
    .accept_enable      (accept_enable),
    .cycle_count        (cycle_count),
    .edge_code          (edge_code),
    .origin_x           (origin_x),
    .origin_y           (origin_y),
    .origin_z           (origin_z)
  );

  // Record input
  record_buffer u_record_buffer (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .accept_enable (accept_enable),
    .cycle_count   (cycle_count),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_take      (rec_take),
    .accepted      (accepted),
    .accepted_bx   (accepted_bx),
    .accepted_by   (accepted_by),
    .empty         ()
  );

  // Edge store and gather
  edge_store u_edge_store (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_take      (rec_take),
    .credit_return (credit_return),
    .gath_valid    (gath_valid),
    .gath_present  (gath_present),
    .gath_value    (gath_value),
    .gath_bx       (gath_bx),
    .gath_by       (gath_by),
    .gath_bz       (gath_bz),
    .gath_residual (gath_residual),
    .gath_stamp    (gath_stamp),
    .idle          ()
  );

  // Block assembly
  block_assembly u_block_assembly (
    .clk           (clk),
    .rst           (rst),
    .gath_valid    (gath_valid),
    .gath_present  (gath_present),
    .gath_value    (gath_value),
    .gath_bx       (gath_bx),
    .gath_by       (gath_by),
    .gath_bz       (gath_bz),
    .gath_residual (gath_residual),
    .gath_stamp    (gath_stamp),
    .asm_valid     (asm_valid),
    .asm_n         (asm_n),
    .asm_present   (asm_present),
    .asm_vertex    (asm_vertex),
    .asm_angle     (asm_angle),
    .asm_centroid  (asm_centroid),
    .asm_bx        (asm_bx),
    .asm_by        (asm_by),
    .asm_bz        (asm_bz),
    .asm_stamp     (asm_stamp)
  );

  // Vertex sort
  vertex_sort u_vertex_sort (
    .clk           (clk),
    .rst           (rst),
    .asm_valid     (asm_valid),
    .asm_n         (asm_n),
    .asm_present   (asm_present),
    .asm_vertex    (asm_vertex),
    .asm_angle     (asm_angle),
    .asm_centroid  (asm_centroid),
    .asm_bx        (asm_bx),
    .asm_by        (asm_by),
    .asm_bz        (asm_bz),
    .asm_stamp     (asm_stamp),
    .sort_valid    (sort_valid),
    .sort_n        (sort_n),
    .sort_vertex   (sort_vertex),
    .sort_centroid (sort_centroid),
    .sort_bx       (sort_bx),
    .sort_by       (sort_by),
    .sort_bz       (sort_bz),
    .sort_stamp    (sort_stamp)
  );

  // Triangle setup
  triangle_setup u_triangle_setup (
    .clk           (clk),
    .rst           (rst),
    .sort_valid    (sort_valid),
    .sort_n        (sort_n),
    .sort_vertex   (sort_vertex),
    .sort_centroid (sort_centroid),
    .sort_bx       (sort_bx),
    .sort_by       (sort_by),
    .sort_bz       (sort_bz),
    .sort_stamp    (sort_stamp),
    .cycle_count   (cycle_count),
    .credit_return (credit_return),
    .tw_valid      (tw_valid),
    .tw_first      (tw_first),
    .tw_last       (tw_last),
    .tw_data       (tw_data),
    .tw_ready      (tw_ready),
    .latency_valid (latency_valid),
    .latency       (latency)
  );

  // Triangle buffers
  triangle_buffer u_triangle_buffer (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .tw_valid      (tw_valid),
    .tw_first      (tw_first),
    .tw_last       (tw_last),
    .tw_data       (tw_data),
    .tw_ready      (tw_ready),
    .tr_available  (tr_available),
    .tr_take       (tr_take),
    .tr_data       (tr_data),
    .tr_data_valid (tr_data_valid)
  );

  // Ray array
  ray_array #(
    .LANES (LANES)
  ) u_ray_array (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .edge_code     (edge_code),
    .tr_available  (tr_available),
    .tr_take       (tr_take),
    .tr_data       (tr_data),
    .tr_data_valid (tr_data_valid),
    .half_free     (half_free),
    .half_claim    (half_claim),
    .merge_stall   (merge_stall),
    .out_valid     (out_valid),
    .out_hit       (out_hit),
    .out_voxel     (out_voxel),
    .out_half      (out_half),
    .out_block_end (out_block_end),
    .out_bx        (out_bx),
    .out_by        (out_by),
    .out_bz        (out_bz)
  );

  // Hit merge
  hit_merge #(
    .LANES (LANES)
  ) u_hit_merge (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .edge_code       (edge_code),
    .out_valid       (out_valid),
    .out_hit         (out_hit),
    .out_voxel       (out_voxel),
    .out_half        (out_half),
    .out_block_end   (out_block_end),
    .out_bx          (out_bx),
    .out_by          (out_by),
    .out_bz          (out_bz),
    .merge_stall     (merge_stall),
    .bank_wen        (bank_wen),
    .bank_waddr      (bank_waddr),
    .bank_wmask      (bank_wmask),
    .bank_write_busy (bank_write_busy),
    .full_valid      (full_valid),
    .full_half       (full_half),
    .full_bx         (full_bx),
    .full_by         (full_by),
    .full_bz         (full_bz)
  );

  // Voxel bitmap
  voxel_bitmap u_voxel_bitmap (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .bank_wen        (bank_wen),
    .bank_waddr      (bank_waddr),
    .bank_wmask      (bank_wmask),
    .bank_write_busy (bank_write_busy),
    .scan_ren        (scan_ren),
    .scan_raddr      (scan_raddr),
    .scan_rdata      (scan_rdata),
    .scan_clear      (scan_clear),
    .scan_clear_addr (scan_clear_addr),
    .clear_done      (clear_done)
  );

  // Point scan and output
  point_scan u_point_scan (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .edge_code       (edge_code),
    .origin_x        (origin_x),
    .origin_y        (origin_y),
    .origin_z        (origin_z),
    .clear_done      (clear_done),
    .full_valid      (full_valid),
    .full_half       (full_half),
    .full_bx         (full_bx),
    .full_by         (full_by),
    .full_bz         (full_bz),
    .scan_ren        (scan_ren),
    .scan_raddr      (scan_raddr),
    .scan_rdata      (scan_rdata),
    .scan_clear      (scan_clear),
    .scan_clear_addr (scan_clear_addr),
    .half_free       (half_free),
    .half_claim      (half_claim),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .block_sent      (block_sent),
    .idle            ()
  );

  // Chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
