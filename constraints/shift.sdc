# scan clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode puts the rx_clk and spi_sclk registers on clk and bypasses the reset
# synchronizers. scan_en stays free so that scan and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# tester, every pin against clk
set tester_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set tester_inputs [lsearch -all -inline -not -exact $tester_inputs [get_ports test_mode]]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 5.0 $tester_inputs
# Outputs are strobed 5 ns before the next edge, since spi_miso leaves a
# falling-edge register.
set_output_delay -clock clk -max 5.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
