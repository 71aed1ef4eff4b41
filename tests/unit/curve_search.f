-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/ICGx2_ASAP7_75t_L.sv
rtl/clk_gate.sv
rtl/xfmr_pkg.sv
models/fakeram_256x64.sv
rtl/sram_curve.sv
rtl/curve_search.sv
tests/unit/curve_search_tb.sv
