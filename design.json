{
  "top": "xfmr_engine",
  "files": [
    "rtl/xfmr_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/clk_gate.sv",
    "rtl/cdc_fifo.sv",
    "rtl/link_port.sv",
    "rtl/pkt_ctrl.sv",
    "rtl/fp_fma.sv",
    "rtl/sram_sched.sv",
    "rtl/sram_fact.sv",
    "rtl/pivot_recip.sv",
    "rtl/fma_lane.sv",
    "rtl/lane_xbar.sv",
    "rtl/sched_seq.sv",
    "rtl/sram_curve.sv",
    "rtl/curve_search.sv",
    "rtl/sram_hist.sv",
    "rtl/hist_update.sv",
    "rtl/norton_out.sv",
    "rtl/xfmr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_link", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_link_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "xfmr_tb",
    "files": ["tb/xfmr_tb_pkg.sv", "tb/link_partner.sv", "tb/xfmr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=cases +cases=config_readback,single_step,dependent_words,lane_registers +link_phase_ns=0.1 +credit_delay=3",
      "+test=cases +cases=saturation,zero_pivot,special_operands +link_phase_ns=0.45 +credit_delay=6",
      "+test=cases +cases=config_while_running,late_and_early,bad_packets +link_phase_ns=0.7 +credit_delay=9",
      "+test=workload +link_phase_ns=0.3 +credit_delay=2 +watchdog_us=400",
      "+test=both_resets,core_reset +seed=11 +link_phase_ns=0.2 +credit_delay=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=both_resets,link_reset +seed=12 +link_phase_ns=0.6 +credit_delay=4 +verilator+rand+reset+2 +verilator+seed+21",
      "+test=both_resets +seed=13 +link_phase_ns=0.85 +credit_delay=7 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_sweep +seed=14 +link_phase_ns=0.35 +credit_delay=3",
      "+test=both_resets,link_skew +seed=15 +link_phase_ns=0.55 +credit_delay=12 +verilator+rand+reset+2 +verilator+seed+42",
      "+test=starvation +seed=16 +link_phase_ns=0.0 +credit_delay=8",
      "+test=long_status +seed=17 +link_phase_ns=0.75 +credit_delay=1",
      "+test=issue_order +seed=18 +link_phase_ns=0.65 +credit_delay=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "lane_cycles_per_solve", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
