-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/ICGx2_ASAP7_75t_L.sv
rtl/clk_gate.sv
rtl/xfmr_pkg.sv
rtl/fp_fma.sv
models/fakeregfile_64x64.sv
rtl/sram_hist.sv
rtl/hist_update.sv
tests/unit/hist_update_tb.sv
