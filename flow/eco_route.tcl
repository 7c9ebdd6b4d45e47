set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/clock_trim.tcl
source $::env(ROUTE_HOOKS)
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
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set rules $platform_dir/rcx_patterns.rules

# a route left with violations is kept for a look, and the stage fails
proc keep_unfinished {message} {
  write_db $::env(REPORT_DIR)/unfinished.odb
  utl::error FLW 132 "$message, see $::env(REPORT_DIR)/route_drc.rpt"
}

# detailed route
set violations [route_in_detail]
if {$violations > 0} {
  keep_unfinished "$violations routing violations remain"
}

# setup repair on extracted wires
# Only the new and resized cells are legalized, because a repair of the whole
# block moves far more cells than the ECO may move.
proc repair_routed_setup {margin rules} {
  set before [instance_masters]
  global_route -start_incremental
  repair_timing -setup -setup_margin $margin
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  utl::report "[llength $changed] cells added or resized by setup repair on the routed block"
  legalize_only $changed
  global_route -end_incremental
  set violations [route_in_detail]
  if {$violations > 0} {
    keep_unfinished "$violations routing violations after setup repair"
  }
  extract_parasitics -for_timing -ext_model_file $rules
}

extract_parasitics -for_timing -ext_model_file $rules
set setup_rounds 3
for {set round 1} {$round <= $setup_rounds && [worst_slack -max] < 0} {incr round} {
  utl::report [format "setup slack on extracted wires before round %d: %.1f ps" $round [worst_slack -max]]
  repair_routed_setup $setup_margin $rules
}

# hold on extracted wires, as in the route stage
set hold_slack [worst_slack -min]
utl::report [format "hold slack on extracted wires: %.1f ps" $hold_slack]
if {$hold_slack < $routed_hold_margin} {
  if {[catch {repair_routed_hold $routed_hold_margin $rules route_in_detail} message]} {
    keep_unfinished $message
  }
}
check_placement -verbose -report_file_name $::env(REPORT_DIR)/placement_faults.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
