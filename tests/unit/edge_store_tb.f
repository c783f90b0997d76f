sim/macros/fakeram7_256x32.sv
sim/macros/fakeregfile_64x64.sv
rtl/sram_256x32.sv
rtl/regfile_64x64.sv
rtl/clock_gate.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/record_buffer.sv
rtl/far_edge_store.sv
rtl/gather_crossbar.sv
rtl/edge_store.sv
tests/unit/edge_store_tb.sv
