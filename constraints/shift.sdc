# Scan shift mode

set core_period 10000
set link_period 10000

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_link -period $link_period [get_ports clk_link]
set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_link}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_link}]

# Test controls
# test_mode is 1 for the whole test, which holds link_tx_valid and link_rx_credit at 0.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, since it falls between the last shift and the capture and rises after it; common.sdc times it.

source [file join [file dirname [info script]] common.sdc]
