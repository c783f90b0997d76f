sim/macros/fakeram7_64x256.sv
rtl/sram_64x256.sv
rtl/triangle_buffer.sv
tests/unit/triangle_buffer_tb.sv
