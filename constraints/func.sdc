create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The flow may set scan_en_free to leave scan_en open, so that its hold
# repair also covers the shift paths and scan_en gets a timed buffer tree.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # Scan enable is low in functional mode, so every scan flop takes D and
  # the clock gates follow their functional enables.
  set_case_analysis 0 [get_ports scan_en]
}

set clock core_clk
source [file join [file dirname [info script]] ports.sdc]

# reset and scan ports
# rst_n leaves a register of the chip's reset controller, and the scan ports
# are quiet in this mode, so both take the host ports' budget.
set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
