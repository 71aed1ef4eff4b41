rtl/sync_bit.sv
tests/unit/sync_bit_tb.sv
