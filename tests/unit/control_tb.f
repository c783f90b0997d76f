rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_mux.sv
rtl/apb_regs.sv
rtl/control.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
tests/unit/control_tb.sv
