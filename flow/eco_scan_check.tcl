set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/eco_scan.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

lassign [trace_chains $block] chains
lassign [read_chains $::env(PLAN_FILE)] planned
lassign [read_chains $::env(BASE_CHAIN_FILE)] base_chains
set anchors [read_anchors $::env(ANCHOR_FILE)]

set faults {}
set report [open $::env(REPORT_FILE) w]

# lengths
puts $report [format "%-6s %6s %6s %4s" chain base eco new]
set places [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set names [lmap flop [dict get $chains $chain] {lindex $flop 0}]
  set new 0
  set position 0
  foreach name $names {
    incr position
    dict set places $name [list $chain $position [lindex $names [expr {$position - 2}]]]
    if {[dict exists $anchors $name]} {
      incr new
    }
  }
  puts $report [format "%-6d %6d %6d %4d" $chain [llength [dict get $base_chains $chain]] [llength $names] $new]
  if {$names ne [lmap flop [dict get $planned $chain] {lindex $flop 0}]} {
    lappend faults "chain $chain differs from the plan"
  }
}
puts $report ""

# new flip-flops, each after its anchor or a new one of the same anchor
puts $report [format "%-52s %5s %8s  %s" new_flop chain position after]
dict for {name entry} $anchors {
  set anchor [lindex $entry 0]
  if {![dict exists $places $name]} {
    puts $report [format "%-52s %5s %8s  %s" $name - - -]
    lappend faults "$name is on no chain"
    continue
  }
  lassign [dict get $places $name] chain position previous
  puts $report [format "%-52s %5d %8d  %s" $name $chain $position $previous]
  set follows [expr {[register_key $previous] eq [register_key $anchor]}]
  if {!$follows && [dict exists $anchors $previous]} {
    set follows [expr {[register_key [lindex [dict get $anchors $previous] 0]] eq [register_key $anchor]}]
  }
  if {!$follows} {
    lappend faults "$name follows $previous, not its anchor $anchor"
  }
}
foreach fault $faults {
  puts $report "FAIL $fault"
}
close $report

# chain lengths and extents in the form of the stitch report, for the shift simulation
set dbu [$block getDbUnitsPerMicron]
set lengths_report [open $::env(CHAIN_REPORT) w]
puts $lengths_report [format "%-6s %7s %9s %9s %9s %9s  %s" chain length x_low y_low x_high y_high last]
dict for {chain flops} $chains {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [[$block findInst [lindex $flop 0]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  puts $lengths_report [format "%-6d %7d %9.2f %9.2f %9.2f %9.2f  %s" $chain [llength $flops] \
    [expr {double([lindex $xs 0]) / $dbu}] [expr {double([lindex $ys 0]) / $dbu}] \
    [expr {double([lindex $xs end]) / $dbu}] [expr {double([lindex $ys end]) / $dbu}] [lindex $flops end 0]]
}
close $lengths_report

if {[llength $faults] > 0} {
  utl::error FLW 150 "scan chains: [lindex $faults 0], and [expr {[llength $faults] - 1}] more faults"
}
set lengths [lsort -integer -unique [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]]
set verdict [open $::env(VERDICT_FILE) w]
puts $verdict "scan: [dict size $anchors] new flip-flops after their anchors, chains as planned, lengths [join $lengths {, }]"
close $verdict
