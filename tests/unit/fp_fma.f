rtl/fp_fma.sv
tests/unit/fp_fma_tb.sv
