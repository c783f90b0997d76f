+incdir+tests/unit
rtl/vertex_sort.sv
tests/unit/vertex_sort_tb.sv
