set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/eco_scan.tcl
set_thread_count $::env(THREADS)

# rough places of the new flip-flops; the database is not written back
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [register_key [$inst getName]] 1
}

update_netlist $::env(ECO_NETLIST)

set output [open $::env(NEW_PLACE_FILE) w]
puts $output "# new_flop x y clock_net"
set count 0
foreach inst [$block getInsts] {
  if {[dict exists $before [register_key [$inst getName]]] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $output [format "%s %.3f %.3f %s" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [clock_net_of $inst]]
  incr count
}
close $output
utl::report "$count new flip-flops placed roughly"
