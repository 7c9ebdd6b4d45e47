set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/clock_trim.tcl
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
# constraints as after the tree
set scan_en_free 0
set clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# M8 and M9 carry the grid, so signals stay at M7 and below
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# overflow against the adjusted capacity, in total and by tile; the route must
# also leave every gcell edge within its real track count
proc route_with_overflow_check {report_file tile_file args} {
  utl::teeStringBegin
  global_route {*}$args
  set log [utl::teeStringEnd]
  set overflow 0
  set edges 0
  set within_tracks 1
  if {[regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks([^\n]*)} $log -> edges overflow rest]} {
    set within_tracks [string match "*all have free tracks*" $rest]
  }
  set tiles [dict create]
  if {[file exists $report_file]} {
    set report [open $report_file]
    while {[gets $report line] >= 0} {
      if {[regexp {congestion:(\d+)} $line -> excess]} {
        continue
      }
      if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\)} $line -> x y]} {
        dict incr tiles [list [expr {int($x / $::congestion_tile)}] [expr {int($y / $::congestion_tile)}]] $excess
      }
    }
    close $report
  } elseif {$overflow > 0} {
    utl::error FLW 81 "global route reports $overflow tracks of overflow but wrote no $report_file"
  }
  set summary [open $tile_file w]
  puts $summary [format "%9s %9s %9s %9s %8s" x_low y_low x_high y_high overflow]
  foreach {tile excess} [lsort -stride 2 -index 1 -integer -decreasing $tiles] {
    lassign $tile column row
    puts $summary [format "%9.1f %9.1f %9.1f %9.1f %8d" [expr {$column * $::congestion_tile}] \
      [expr {$row * $::congestion_tile}] [expr {($column + 1) * $::congestion_tile}] \
      [expr {($row + 1) * $::congestion_tile}] $excess]
  }
  close $summary
  utl::report "global route overflow: $overflow tracks on $edges gcell edges over the adjusted capacity"
  if {!$within_tracks} {
    utl::error FLW 82 "global route uses more tracks than some gcell edges have, see $tile_file"
  }
  if {$overflow > $::route_overflow_limit} {
    utl::error FLW 80 "global route overflows by $overflow tracks, see $tile_file"
  }
}

route_with_overflow_check $::env(REPORT_DIR)/congestion.rpt $::env(REPORT_DIR)/congestion_tiles.txt \
  -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

# timing on the global routes, then repair with the routes kept up to date
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
global_route -start_incremental

# the skew trim again, on clock wires as routed
trim_clock_skew [get_name [lindex [all_clocks] 0]] $clock_trim_window $clock_trim_step $clock_trim_rounds \
  $clock_trim_buffer -global_routing
keep_scan_enable_tree $scan_enable_port
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete $::env(REPORT_DIR)/congestion.rpt
route_with_overflow_check $::env(REPORT_DIR)/congestion.rpt $::env(REPORT_DIR)/congestion_repaired_tiles.txt \
  -end_incremental
check_placement -verbose -report_file_name $::env(REPORT_DIR)/placement_faults.rpt
global_connect
check_supply_pins

# figures
estimate_parasitics -global_routing
report_clock_skew -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_clock_latency -corner slow -digits 1
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORT_DIR)/worst_endpoints.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/worst_path.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/worst_hold_path.rpt
report_design_area

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
