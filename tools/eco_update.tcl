set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $::env(THREADS)
file mkdir $::env(REPORT_DIR)

define_corners slow fast
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
read_db $::env(INPUT_DB)
set scan_en_free 0
set clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# layout update
# The clock tree is frozen, so its cells are locked while the update legalizes the
# new and resized cells around them.
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock_cell [expr {[regexp {^(clkbuf_|clkload|clock_trim|sram_clock_buffer_)} [$inst getName]] \
    || [string match ICG* [[$inst getMaster] getName]]}]
  if {$clock_cell && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend clock_cells $inst
  }
}
utl::report "[llength $clock_cells] clock cells locked for the update"
update_layout -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] $::env(ECO_NETLIST)

foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $::env(REPORT_DIR)/placement_faults.rpt
report_worst_slack -max
report_worst_slack -min

write_db $::env(OUTPUT_DB)
