set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $::env(THREADS)
file mkdir $::env(REPORT_DIR)

read_db $::env(INPUT_DB)

# chains follow legal places, because a flip-flop that global placement left over a
# macro is moved up to 25 um by legalization and would stretch its chain into the next region
detailed_placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a stage that samples a port, or a named synchronizer, must not end a chain
proc synchronizer_stage {inst} {
  foreach pattern $::synchronizer_pattern {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# scan flip-flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 50 "[$inst getName] is stitched already"
  }
  lappend flops [concat [centre $inst] [list $inst]]
}
set total [llength $flops]
if {$total < $scan_chain_count} {
  utl::error FLW 51 "only $total scan flip-flops"
}

# regions of equal count: columns west to east, then rows south to north within each
set regions {}
set by_x [lsort -integer -index 0 $flops]
for {set column 0} {$column < $scan_columns} {incr column} {
  set first [expr {$column * $total / $scan_columns}]
  set last [expr {($column + 1) * $total / $scan_columns - 1}]
  set by_y [lsort -integer -index 1 [lrange $by_x $first $last]]
  set count [llength $by_y]
  for {set row 0} {$row < $scan_rows} {incr row} {
    lappend regions [lrange $by_y [expr {$row * $count / $scan_rows}] [expr {($row + 1) * $count / $scan_rows - 1}]]
  }
}

# serpentine walk within each region, in stripes about two flip-flop spacings high
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report [format "%-6s %7s %9s %9s %9s %9s  %s" chain length x_low y_low x_high y_high last]
set enable_port [$block findBTerm $scan_enable_port]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $regions $chain]
  set xs [lsort -integer [lmap item $members {lindex $item 0}]]
  set ys [lsort -integer [lmap item $members {lindex $item 1}]]
  set x_low [lindex $xs 0]
  set x_high [lindex $xs end]
  set y_low [lindex $ys 0]
  set y_high [lindex $ys end]
  set area [expr {max(1.0, double($x_high - $x_low)) * max(1.0, double($y_high - $y_low))}]
  set stripe [expr {max(1, int(2 * sqrt($area / [llength $members])))}]
  set order {}
  foreach item $members {
    set band [expr {($y_high - [lindex $item 1]) / $stripe}]
    set key [expr {$band % 2 == 0 ? [lindex $item 0] : -[lindex $item 0]}]
    lappend order [list $band $key [lindex $item 2]]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $order]] {lindex $item 2}]

  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [synchronizer_stage [lindex $order $end]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set tail [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $tail]]
  }

  # scan_in, flip-flop to flip-flop through QN, scan_out
  set input_port [$block findBTerm "$scan_input_port\[$chain\]"]
  set output_port [$block findBTerm "$scan_output_port\[$chain\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    utl::error FLW 52 "scan ports of chain $chain are missing"
  }
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_input_port\[$chain\]"]
    $input_port connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  # a buffer on the output port takes the end of the chain, a tie cell gives way to a new buffer
  set port_net [$output_port getNet]
  set driver [driver_of $port_net]
  set driver_inst NULL
  if {$driver ne "NULL"} {
    set driver_inst [$driver getInst]
  }
  if {$driver_inst ne "NULL" && [[$driver_inst getMaster] getName] eq $scan_output_buffer} {
    [$driver_inst findITerm A] connect $net
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_output_buffer] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set location [[lindex $order end] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
  }

  puts $report [format "%-6d %7d %9.2f %9.2f %9.2f %9.2f  %s" $chain [llength $order] \
    [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] \
    [expr {double($x_high) / $dbu}] [expr {double($y_high) / $dbu}] [[lindex $order end] getName]]
}
close $report

# tie cells left without a load go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# scan enable tree: groups of nearby loads, each behind a buffer at their centre,
# with stronger buffers above the leaf level for the long wires there
proc buffer_level {loads level} {
  set master [expr {$level == 0 ? $::scan_enable_buffer : $::scan_enable_trunk_buffer}]
  set fanout $::scan_enable_fanout
  set count [llength $loads]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set strips [expr {max(1, int(ceil(sqrt($groups))))}]
  set per_strip [expr {($count + $strips - 1) / $strips}]
  set by_x [lsort -integer -index 0 $loads]
  set inputs {}
  set index 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set by_y [lsort -integer -index 1 [lrange $by_x [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
    for {set start 0} {$start < [llength $by_y]} {incr start $fanout} {
      set group [lrange $by_y $start [expr {$start + $fanout - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set name scan_enable_buffer_${level}_$index
      set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
      set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
      [$buffer findITerm Y] connect $net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend inputs [list $x $y [$buffer findITerm A]]
      incr index
    }
  }
  return $inputs
}

set enable_net [$enable_port getNet]
$enable_net setDoNotTouch 0
set loads {}
foreach iterm [$enable_net getITerms] {
  lassign [centre [$iterm getInst]] x y
  lappend loads [list $x $y $iterm]
}
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set loads [buffer_level $loads $level]
  incr level
}
foreach item $loads {
  [lindex $item 2] connect $enable_net
}
utl::report "scan enable tree of $level levels"

global_connect
check_supply_pins

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
