set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $::env(THREADS)
file mkdir $::env(REPORT_DIR)

# design and constraints
foreach lef $lef_files {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $top_module
read_constraints $::env(SDC_FILE)
check_endpoints

# measured area, flip-flops counted as their scan twins
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> base flavour] && [dict exists $scan_twins $base]} {
    set master [$db findMaster [dict get $scan_twins $base]$flavour]
    incr flop_count
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# outline at the starting utilization, long edges north and south
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {$dimension_step * round(sqrt($core_area * $aspect_ratio) / $dimension_step)}]
set core_height [expr {$dimension_step * round($core_area / $core_width / $dimension_step)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(REPORT_DIR)/outline.txt w]
puts $report [format "cells %.1f um2 (%d flip-flops as scan twins), macros %.1f um2" $cell_area $flop_count $macro_area]
puts $report [format "core %.2f x %.2f um, utilization %.2f %%" $core_width $core_height [expr {100 * $utilization}]]
close $report
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  utl::error FLW 10 [format "utilization %.3f is off the target %.2f" $utilization $target_utilization]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# host ports north and links south, one column each
set column_width [expr {$core_width / 4}]
for {set column 0} {$column < 4} {incr column} {
  set left [expr {$core_margin + $column * $column_width + $corner_avoidance}]
  set right [expr {$core_margin + ($column + 1) * $column_width - $corner_avoidance}]
  set north_ports [get_ports [lindex $north_groups $column]]
  set south_ports [get_ports [lindex $south_groups $column]]
  set_io_pin_constraint -pin_names $north_ports -region top:$left-$right
  set_io_pin_constraint -pin_names $south_ports -region bottom:$left-$right
}

# clock at the middle of the west edge, reset and scan around it
set middle [expr {$die_height / 2}]
place_pin -pin_name clk -layer [lindex $horizontal_pin_layers 0] -location [list 0 $middle] -force_to_die_boundary
set west_names {}
foreach pattern $west_ports {
  foreach port [get_ports $pattern] {
    if {[get_name $port] ne "clk"} {
      lappend west_names [get_name $port]
    }
  }
}
set_io_pin_constraint -pin_names $west_names \
  -region left:[expr {$middle - $west_span / 2}]-[expr {$middle + $west_span / 2}]

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -corner_avoidance $corner_avoidance -min_distance $pin_min_distance -min_distance_in_tracks \
  -exclude right:*

# every port placed
set unplaced 0
foreach bterm [$block getBTerms] {
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 11 "$unplaced ports have no pin"
}

write_db $::env(OUTPUT_DB)
