rtl/xfmr_pkg.sv
models/fakeram_256x128.sv
rtl/sram_sched.sv
rtl/sched_seq.sv
tests/unit/sched_seq_tb.sv
