rtl/xfmr_pkg.sv
rtl/sync_bit.sv
rtl/cdc_fifo.sv
rtl/link_port.sv
tests/unit/link_port_tb.sv
