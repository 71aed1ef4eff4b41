-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/ICGx2_ASAP7_75t_L.sv
rtl/clk_gate.sv
rtl/xfmr_pkg.sv
models/fakeram_256x128.sv
models/fakeregfile_128x64.sv
rtl/sram_sched.sv
rtl/sram_fact.sv
rtl/fp_fma.sv
rtl/pivot_recip.sv
rtl/sched_seq.sv
rtl/fma_lane.sv
rtl/lane_xbar.sv
tests/unit/lane_xbar_tb.sv
