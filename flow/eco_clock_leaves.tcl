set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/clock_trim.tcl
source $flow_dir/eco_scan.tcl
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
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_route -start_incremental
set touched {}

# clock leaves
# The layout update hangs a new flip-flop on the nearest leaf, whose arrival
# differs from its anchor's and can break hold on the shift links through it.
set moved_pins 0
dict for {name entry} [read_anchors $::env(ANCHOR_FILE)] {
  lassign $entry anchor leaf_name
  set flop [$block findInst $name]
  set leaf [$block findNet $leaf_name]
  if {$flop eq "NULL" || $leaf eq "NULL"} {
    utl::error FLW 130 "$name or the clock leaf $leaf_name of its anchor is missing"
  }
  set clock_pin [$flop findITerm CLK]
  set old [$clock_pin getNet]
  if {$old eq $leaf} {
    continue
  }
  utl::report "$name moves from [$old getName] to $leaf_name, the leaf of $anchor"
  $clock_pin disconnect
  $clock_pin connect $leaf
  lappend touched [$old getName] $leaf_name
  incr moved_pins
}

# port buffers
# Outputs that were tied low have none. One that now carries logic gets the port
# buffer of the base, kept from repair like the others.
set masters [dict create]
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [driver_of $net]
  set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
  if {[string match BUF* $master] && [[$driver getInst] isDoNotTouch]} {
    dict incr masters $master
  } elseif {![string match TIE* $master]} {
    lappend unbuffered $bterm
  }
}
set port_buffer_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
if {[llength $unbuffered] > 0 && $port_buffer_master eq ""} {
  utl::error FLW 131 "no port buffer of the base to copy"
}
set port_buffers {}
foreach bterm $unbuffered {
  set box [$bterm getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  set net_name [[$bterm getNet] getName]
  set buffer [insert_buffer -buffer_cell $port_buffer_master -net $net_name \
    -location $location -buffer_name output -net_name output]
  lappend port_buffers [get_full_name $buffer]
  lappend touched $net_name [[$bterm getNet] getName]
  utl::report "[$bterm getName] gets the port buffer [get_full_name $buffer] ($port_buffer_master)"
}
if {[llength $port_buffers] > 0} {
  legalize_only $port_buffers
  set_dont_touch [get_cells $port_buffers]
}

# nets that changed are routed again
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::report "$moved_pins clock pins moved to their anchor's leaf, [llength $port_buffers] port buffers added"

check_placement -verbose -report_file_name $::env(REPORT_DIR)/placement_faults.rpt
write_db $::env(OUTPUT_DB)
