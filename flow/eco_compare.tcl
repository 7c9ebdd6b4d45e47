set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/eco_scan.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc kind {name master} {
  if {[regexp {^(clkbuf_|clkload|clock_trim|sram_clock_buffer_)} $name] || [string match ICG* $master]} {
    return clock
  }
  if {[regexp {^(scan_enable_buffer_|scan_out_buffer_|scan_link_inverter_)} $name]} {
    return scan
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return port
  }
  if {[string match hold* $name] || [string match HB* $master]} {
    return hold
  }
  if {[string match fakeram* $master]} {
    return sram
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return register
  }
  if {[regexp {^(rebuffer|load_slew|remap|split|wire|max_length|gain)} $name]} {
    return repair
  }
  if {[string match TIE* $master]} {
    return tie
  }
  return logic
}

# base cells and ports
set base [dict create]
set ports [dict create]
dict for {name fields} [read_places $::env(PLACE_FILE)] {
  lassign $fields master x y orient status clock_net
  if {$master eq "PORT"} {
    dict set ports $name [list $x $y]
  } else {
    dict set base $name [list $master $x $y $orient $clock_net]
  }
}
set base_keys [dict create]
dict for {name entry} $base {
  if {[kind $name [lindex $entry 0]] eq "register"} {
    dict set base_keys [register_key $name] $name
  }
}

set kinds {register sram logic repair port hold clock scan tie}
set columns {base removed added renamed resized moved clock_net}
foreach column $columns {
  foreach kind $kinds {
    dict set count $column $kind 0
  }
}
proc tally {column kind} {
  dict set ::count $column $kind [expr {[dict get $::count $column $kind] + 1}]
}
dict for {name entry} $base {
  tally base [kind $name [lindex $entry 0]]
}

# every cell against its base
set details [open $::env(DETAIL_FILE) w]
puts $details "# change kind instance, then what changed"
set present [dict create]
set distances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  set kind [kind $name $master_name]
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set clock_net [clock_net_of $inst]

  # a register that synthesis named with another kind suffix pairs by its key
  set base_name $name
  set key [register_key $name]
  if {![dict exists $base $name] && [dict exists $base_keys $key] && [$block findInst [dict get $base_keys $key]] eq "NULL"} {
    set base_name [dict get $base_keys $key]
    tally renamed $kind
    puts $details "renamed $kind $base_name $name"
  }
  if {![dict exists $base $base_name]} {
    tally added $kind
    puts $details [format "added %s %s %s %.3f %.3f %s" $kind $name $master_name $x $y $clock_net]
    continue
  }
  dict set present $base_name 1
  lassign [dict get $base $base_name] base_master base_x base_y base_orient base_clock_net
  if {$base_master ne $master_name} {
    tally resized $kind
    puts $details "resized $kind $name $base_master $master_name"
  }
  set distance [expr {abs($x - $base_x) + abs($y - $base_y)}]
  if {$distance > 0.0005 || $base_orient ne [$inst getOrient]} {
    tally moved $kind
    lappend distances $distance
    puts $details [format "moved %s %s %.3f %.3f to %.3f %.3f, %.3f um" $kind $name $base_x $base_y $x $y $distance]
  }
  if {$base_clock_net ne $clock_net} {
    tally clock_net $kind
    puts $details "clock_net $kind $name $base_clock_net $clock_net"
  }
}
dict for {name entry} $base {
  if {![dict exists $present $name]} {
    set kind [kind $name [lindex $entry 0]]
    tally removed $kind
    puts $details "removed $kind $name [lrange $entry 0 2]"
  }
}

# ports
set moved_ports 0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set place [list [format %.3f [expr {double([$box xCenter]) / $dbu}]] [format %.3f [expr {double([$box yCenter]) / $dbu}]]]
  if {![dict exists $ports [$bterm getName]] || [dict get $ports [$bterm getName]] ne $place} {
    incr moved_ports
    puts $details "moved port [$bterm getName] to $place"
  }
}
close $details

# summary
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-10s %8s %8s %8s %8s %8s %8s %9s" kind {*}$columns]
foreach kind $kinds {
  puts $report [format "%-10s %8d %8d %8d %8d %8d %8d %9d" $kind {*}[lmap column $columns {dict get $count $column $kind}]]
}
set totals [lmap column $columns {tcl::mathop::+ {*}[dict values [dict get $count $column]]}]
puts $report [format "%-10s %8d %8d %8d %8d %8d %8d %9d" total {*}$totals]
puts $report ""

set existing [dict size $base]
set moved [llength $distances]
set farthest [expr {$moved > 0 ? [tcl::mathfunc::max {*}$distances] : 0.0}]
set move_limit 0.01
set share [expr {double($moved) / $existing}]
set summary [format "%d of %d existing instances moved (%.3f%%, limit %g%%), farthest %.2f um" \
  $moved $existing [expr {100 * $share}] [expr {100 * $move_limit}] $farthest]
puts $report $summary
puts $report "[dict size $ports] ports, $moved_ports moved"

# frozen by the ECO provisions: outline, pins, SRAM places and clock tree
set faults {}
if {$share > $move_limit} {
  lappend faults "more than [expr {100 * $move_limit}]% of the existing instances moved"
}
if {$moved_ports > 0} {
  lappend faults "$moved_ports ports moved"
}
foreach column {removed added resized moved} {
  foreach kind {sram clock} {
    if {[dict get $count $column $kind] > 0} {
      lappend faults "[dict get $count $column $kind] $kind cells $column"
    }
  }
}
foreach fault $faults {
  puts $report "FAIL $fault"
}
close $report
utl::report $summary
if {[llength $faults] > 0} {
  utl::error FLW 140 "changes against the base: [join $faults {, }]"
}

set verdict [open $::env(VERDICT_FILE) w]
puts $verdict [format "changes: %d added, %d removed, %d resized, %s" [lindex $totals 2] [lindex $totals 1] [lindex $totals 4] $summary]
close $verdict
