+incdir+tests/unit
rtl/block_assembly.sv
tests/unit/block_assembly_tb.sv
