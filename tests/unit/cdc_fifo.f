rtl/xfmr_pkg.sv
rtl/sync_bit.sv
rtl/cdc_fifo.sv
tests/unit/cdc_fifo_tb.sv
