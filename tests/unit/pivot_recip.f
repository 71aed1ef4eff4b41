rtl/xfmr_pkg.sv
rtl/pivot_recip.sv
tests/unit/pivot_recip_tb.sv
