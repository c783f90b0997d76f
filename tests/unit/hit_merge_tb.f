sim/macros/fakeregfile_32x46.sv
rtl/regfile_32x46.sv
rtl/clock_gate.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/voxel_bitmap.sv
rtl/hit_merge.sv
tests/unit/hit_merge_tb.sv
