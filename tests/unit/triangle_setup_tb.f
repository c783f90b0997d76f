+incdir+tests/unit
rtl/block_assembly.sv
rtl/vertex_sort.sv
rtl/triangle_setup.sv
tests/unit/triangle_setup_tb.sv
