{
  "top": "trisoup_recon",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/regfile_64x64.sv",
    "rtl/regfile_32x46.sv",
    "rtl/apb_regs.sv",
    "rtl/control.sv",
    "rtl/record_buffer.sv",
    "rtl/gather_crossbar.sv",
    "rtl/far_edge_store.sv",
    "rtl/edge_store.sv",
    "rtl/block_assembly.sv",
    "rtl/vertex_sort.sv",
    "rtl/triangle_setup.sv",
    "rtl/triangle_buffer.sv",
    "rtl/ray_coefficients.sv",
    "rtl/ray_lane.sv",
    "rtl/ray_array.sv",
    "rtl/hit_merge.sv",
    "rtl/voxel_bitmap.sv",
    "rtl/point_scan.sv",
    "rtl/trisoup_recon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trisoup_recon_tb",
    "files": [
      "tb/trisoup_recon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=far",
      "+test=e16",
      "+test=degenerate",
      "+test=frontend",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=apb",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trisoup_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/trisoup_recon_func.sdc",
      "constraints/trisoup_recon_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
