sim/macros/fakeregfile_64x64.sv
rtl/regfile_64x64.sv
rtl/clock_gate.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/record_buffer.sv
tests/unit/record_buffer_tb.sv
