rtl/clock_gate.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/ray_coefficients.sv
rtl/ray_lane.sv
rtl/ray_array.sv
tests/unit/ray_array_tb.sv
