# Overrun counters alone

create_clock -name clk_core -period 1250 [get_ports clk]
set_clock_uncertainty -setup 37.5 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# The inputs come from decodes of the packet controller and the sequencer, and the read value
# goes on to the reply words, so each side takes 40% of the period.
set block_inputs [get_ports {core_rst strobe_edge slot_enable[*] slot_busy[*] strobe_pending[*]
    flags_write flag_clear word_address[*]}]
set_input_delay -clock clk_core -max 500 $block_inputs
set_input_delay -clock clk_core -min 0 $block_inputs
set_output_delay -clock clk_core -max 500 [all_outputs]
set_output_delay -clock clk_core -min 0 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $block_inputs
set_load 4 [all_outputs]
