set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/eco_scan.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains
lassign [trace_chains $block] chains out_links
set output [open $::env(CHAIN_FILE) w]
puts $output "# chain position instance master inversions cells"
set inverting 0
dict for {chain flops} $chains {
  set position 0
  foreach flop $flops {
    lassign $flop name inversions cells
    incr position
    incr inverting [expr {$inversions % 2}]
    puts $output [format "%d %d %s %s %d %d" $chain $position $name [[[$block findInst $name] getMaster] getName] $inversions $cells]
  }
  lassign [dict get $out_links $chain] inversions cells
  puts $output [format "%d out %s - %d %d" $chain "$scan_output_port\[$chain\]" $inversions $cells]
  utl::report "chain $chain: $position flip-flops"
}
close $output
utl::report "$inverting links into a scan input invert"

# places, masters and clock nets
set output [open $::env(PLACE_FILE) w]
puts $output "# instance master x y orient status clock_net"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $output [format "%s %s %.3f %.3f %s %s %s" [$inst getName] [$master getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [$inst getPlacementStatus] [clock_net_of $inst]]
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $output [format "%s PORT %.3f %.3f - - -" [$bterm getName] \
    [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}
close $output
