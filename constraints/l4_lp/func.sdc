# Functional mode of the four-lane tile with gated memory clocks

set core_period 1250
set link_period 1000

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_link -period $link_period [get_ports clk_link]
set_clock_uncertainty -setup 37.5 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_link]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_link}]

# Test controls
# test_mode and scan_en are 0 whenever the tile runs its function.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 outside scan shift, so every flip-flop takes D and every clock gate, the memories' included, follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ../common.sdc]
