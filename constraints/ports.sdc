# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays carry a 10% derate.
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# loads
set_load 5 [get_ports -filter "direction == output" noc*]
set_load 2 [get_ports -filter "direction == output" pc*]
set_load 5 [get_ports scan_out*]

# Budgets count from the mean clock arrival at the registers, which the
# helper measures once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# host ports
set host_inputs [get_ports -filter "direction == input" noc*]
set host_outputs [get_ports -filter "direction == output" noc*]
set_input_delay {*}$outside -max 510 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 500 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# link ports
set link_inputs [get_ports -filter "direction == input" pc*]
set link_outputs [get_ports -filter "direction == output" pc*]
set_input_delay {*}$outside -max 380 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 360 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
