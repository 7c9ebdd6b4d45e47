create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Scan enable is high in shift mode, so every scan flop takes SI and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

set clock scan_clk
source [file join [file dirname [info script]] ports.sdc]

# reset and scan ports
set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en}]

# The tester drives scan_in and samples scan_out at 100 MHz, and 3 ns of the
# cycle on each side are left to the chip's scan routing.
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
