sim/macros/fakeram7_64x256.sv
rtl/sram_64x256.sv
rtl/clock_gate.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/triangle_buffer.sv
tests/unit/triangle_buffer_tb.sv
