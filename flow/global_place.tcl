set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $::env(THREADS)
file mkdir $::env(REPORT_DIR)

read_db $::env(INPUT_DB)
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_constraints $::env(SDC_FILE)
check_endpoints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# the enable tree is built by location once the chains are stitched
set_dont_touch [get_nets -of_objects [get_ports $scan_enable_port]]

global_placement -timing_driven -routability_driven -density $place_density

# cells are not on rows yet, so only the logical supply connections can be checked
global_connect
check_supply_pins

# first look at timing and congestion
estimate_parasitics -placement
report_worst_slack -max
report_tns
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion_global_place.rpt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
