set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $::env(INPUT_DB)

# abstract: pins as drawn, every routing layer blocked over the die
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top_module.lef

# netlist with the scan ports
write_verilog $handoff_dir/$top_module.v

# one set of RC rules serves every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/$top_module.spef
