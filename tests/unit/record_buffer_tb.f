sim/macros/fakeregfile_64x64.sv
rtl/regfile_64x64.sv
rtl/record_buffer.sv
tests/unit/record_buffer_tb.sv
