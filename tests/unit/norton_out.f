-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/ICGx2_ASAP7_75t_L.sv
rtl/clk_gate.sv
rtl/xfmr_pkg.sv
rtl/norton_out.sv
tests/unit/norton_out_tb.sv
