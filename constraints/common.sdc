# Ports, derates and crossings of both modes

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories come with a typical view only, so their own delays carry 10%.
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Count the port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set link_clock [at_mean_arrival clk_link]

# Link
set link_inputs [get_ports {link_rx_valid link_rx_flit[*] link_tx_credit}]
set link_outputs [get_ports {link_rx_credit link_tx_valid link_tx_flit[*]}]
set_input_delay {*}$link_clock -max 450 $link_inputs
set_input_delay {*}$link_clock -min 0 $link_inputs
set_output_delay {*}$link_clock -max 450 $link_outputs
set_output_delay {*}$link_clock -min 0 $link_outputs

# Time-step strobe
set_input_delay {*}$core_clock -max 625 [get_ports step_strobe]
set_input_delay {*}$core_clock -min 0 [get_ports step_strobe]

# Scan, chains 14 and 15 on clk_link and the others on clk_core, with 40% of the period outside
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set link_scan_in [get_ports {scan_in[14] scan_in[15]}]
set link_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$link_clock -max [expr {0.4 * $link_period}] $link_scan_in
set_input_delay {*}$link_clock -min 0 $link_scan_in
set_output_delay {*}$link_clock -max [expr {0.4 * $link_period}] $link_scan_out
set_output_delay {*}$link_clock -min 0 $link_scan_out

# Scan enable, timed as data at both shift clocks with 40% of the period outside.
# It changes between the last shift and the capture, so it must reach every SE pin and clock gate within a shift cycle.
# Functional mode holds it at 0 by case analysis, so there these budgets time nothing.
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$link_clock -max [expr {0.4 * $link_period}] [get_ports scan_en] -add_delay
set_input_delay {*}$link_clock -min 0 [get_ports scan_en] -add_delay

# Resets
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$link_clock 0 [get_ports rst_link_n]
# rst_core_n is asynchronous and reaches only the first stage of its three-flop synchronizer.
set_max_delay $link_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells {*.chain[0]*}]
# The synchronizer takes rst_core_n at any time, so it has no hold relation.
set_false_path -hold -from [get_ports rst_core_n] -to [get_cells {*.chain[0]*}]
# rst_link_n is asynchronous and reaches only the first stage of its three-flop synchronizer.
set_max_delay $link_period -ignore_clock_latency -from [get_ports rst_link_n] -to [get_cells {*.chain[0]*}]
# The synchronizer takes rst_link_n at any time, so it has no hold relation.
set_false_path -hold -from [get_ports rst_link_n] -to [get_cells {*.chain[0]*}]

# Crossings between clk_core and clk_link
# Only the D pins of the first stages take the other clock; their scan inputs follow a register of their own clock.
set gray_sync [get_pins {*.g_sync[*].*.chain[0]*/D}]
set flush_sync [get_pins {*.u_req_sync.chain[0]*/D *.u_ack_sync.chain[0]*/D}]
set rx_words [get_cells {*.u_rx_fifo.storage*}]
set tx_words [get_cells {*.u_tx_fifo.storage*}]
# Each Gray pointer bit has its own synchronizer and the pointer moves one bit at a time, so only the skew between bits needs a bound.
set_max_delay $link_period -ignore_clock_latency -to $gray_sync
# A Gray pointer bit may reach its synchronizer in any cycle of the other clock, so it has no hold relation.
set_false_path -hold -to $gray_sync
# The flush request and acknowledgement are levels held until the other side answers, so a bound of one period suffices.
set_max_delay $link_period -ignore_clock_latency -to $flush_sync
# The flush request and acknowledgement may change in any cycle of the other clock, so they have no hold relation.
set_false_path -hold -to $flush_sync
# A receive FIFO word is written cycles before its synchronized pointer lets the core read it, so the read path needs only a bound.
set_max_delay $link_period -ignore_clock_latency -from $rx_words -to [get_clocks clk_core]
# A receive FIFO word is stable while the core reads it, so the read path has no hold relation.
set_false_path -hold -from $rx_words -to [get_clocks clk_core]
# A transmit FIFO word is written cycles before its synchronized pointer lets the link side read it, so the read path needs only a bound.
set_max_delay $link_period -ignore_clock_latency -from $tx_words -to [get_clocks clk_link]
# A transmit FIFO word is stable while the link side reads it, so the read path has no hold relation.
set_false_path -hold -from $tx_words -to [get_clocks clk_link]
