set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/clock_trim.tcl
set_thread_count $::env(THREADS)
file mkdir $::env(REPORT_DIR)

# slow corner for setup, fast corner for hold
define_corners slow fast
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
read_db $::env(INPUT_DB)

# scan_en stays under case analysis as in placement; the scan inputs keep
# their hold checks under it, so hold repair covers the shift paths
set scan_en_free 0
read_constraints $::env(SDC_FILE)
check_endpoints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the SRAMs' clock pins leave the clock nets during the build, so that the
# builder puts them on the register tree and not on a tree of their own
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set iterm [$inst findITerm $macro_clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 70 "[$inst getName] has no clock net"
  }
  lappend sram_clocks [list $iterm [$net getName]]
  $iterm disconnect
}
utl::report "[llength $sram_clocks] SRAM clock pins taken off their nets"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr none -no_gate_clones

# each SRAM gets a buffer of its own beside its clock pin, fed from the input
# net of the nearest leaf buffer of its own clock's tree; hung on a leaf net
# itself, the 25 fF pin came up to 60 ps after the registers
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_nets {net_name} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $net_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {![string match ICG* $master] && ![[[$iterm getInst] getMaster] isBlock]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set index 0
foreach pair $sram_clocks {
  lassign $pair iterm net_name
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach leaf [leaf_nets $net_name] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 71 "no leaf net of $net_name for [[$iterm getInst] getName]"
  }
  set feed [[[$best getInst] findITerm A] getNet]
  set name sram_clock_buffer_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report [format "%s fed from %s beside leaf %s, %.1f um away" [[$iterm getInst] getName] [$feed getName] \
    [[$best getInst] getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
detailed_placement

# early leaves of the tree as built are delayed toward the latest clock pin
trim_clock_skew [get_name [lindex [all_clocks] 0]] $clock_trim_window $clock_trim_step $clock_trim_rounds \
  $clock_trim_buffer -placement

# scan chains walked again leaf by leaf
# Neighbours in a chain on different clock leaves need hold buffers on their
# shift path, so each chain keeps its members, first net and last flip-flop and
# takes its other flip-flops one leaf at a time, leaves in a serpentine order.
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

proc scan_successor {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return NULL
}

proc serpentine {items stripe} {
  set ys [lmap item $items {lindex $item 1}]
  set top [tcl::mathfunc::max {*}$ys]
  set keyed {}
  foreach item $items {
    set band [expr {int(($top - [lindex $item 1]) / $stripe)}]
    set key [expr {$band % 2 == 0 ? [lindex $item 0] : -[lindex $item 0]}]
    lappend keyed [list $band $key $item]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set links_apart_before 0
set links_apart_after 0
set removed_repeaters 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first_net [[$block findBTerm "$scan_input_port\[$chain\]"] getNet]
  set first_si [scan_successor $first_net]
  if {$first_si eq "NULL"} {
    utl::error FLW 72 "chain $chain has no scan input after $scan_input_port\[$chain\]"
  }
  set start_net [$first_si getNet]
  set members {}
  set si $first_si
  while {$si ne "NULL"} {
    set inst [$si getInst]
    lappend members $inst
    set si [scan_successor [[$inst findITerm QN] getNet]]
  }
  set last [lindex $members end]
  set previous_leaf ""
  foreach inst $members {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr links_apart_before
    }
    set previous_leaf $leaf
  }

  # leaves in a serpentine over the region, members of a leaf by nearest neighbour
  set leaves [dict create]
  foreach inst [lrange $members 0 end-1] {
    dict lappend leaves [[$inst findITerm CLK] getNet] [concat [centre $inst] [list $inst]]
  }
  set groups {}
  dict for {leaf items} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / double([llength $items])}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items])}]
    lappend groups [list $x $y $items]
  }
  set xs [lmap group $groups {lindex $group 0}]
  set ys [lmap group $groups {lindex $group 1}]
  set area [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * \
    max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set stripe [expr {max(1.0, 2 * sqrt($area / [llength $groups]))}]
  set order {}
  set here [centre [lindex $members 0]]
  foreach group [serpentine $groups $stripe] {
    set items [lindex $group 2]
    while {[llength $items] > 0} {
      set best 0
      for {set index 1} {$index < [llength $items]} {incr index} {
        if {[distance [lindex $items $index] $here] < [distance [lindex $items $best] $here]} {
          set best $index
        }
      }
      set item [lindex $items $best]
      set items [lreplace $items $best $best]
      lappend order [lindex $item 2]
      set here [lrange $item 0 1]
    }
  }
  lappend order $last

  # stitch again, each scan input on the flip-flop output before it
  set old_nets {}
  foreach inst $order {
    set iterm [$inst findITerm SI]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  set net $start_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # repeaters left without a load on the old links go
  set queue $old_nets
  while {[llength $queue] > 0} {
    set old [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$old getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![repeater $driver]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    incr removed_repeaters
    if {$input ne "NULL"} {
      lappend queue $input
    }
  }

  set previous_leaf ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr links_apart_after
    }
    set previous_leaf $leaf
  }
  if {[llength $order] != [llength $members]} {
    utl::error FLW 73 "chain $chain changed length"
  }
}
utl::report "scan links between flip-flops of different clock leaves: $links_apart_before before, $links_apart_after after the new order; $removed_repeaters repeaters left without a load removed"

# subtrees behind the clock gates
set gates 0
set gate_trees 0
set gate_sinks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  incr gates
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  incr gate_trees $buffered
  incr gate_sinks [expr {1 - $buffered}]
}
utl::report "$gates clock gates, $gate_trees with a buffered subtree, $gate_sinks driving their registers directly"

# trunk from the clock port to the first net that branches, with double width and spacing
create_ndr -name $clock_trunk_rule -width *2 -spacing *2
set net [[$block findBTerm $clock_port] getNet]
set trunk {}
while {1} {
  lappend trunk $net
  assign_ndr -ndr $clock_trunk_rule -net [$net getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set load [lindex $loads 0]
  if {[llength $loads] != 1 || ![string match BUF* [[[$load getInst] getMaster] getName]]} {
    break
  }
  set net [[[$load getInst] findITerm Y] getNet]
}
set die [$block getDieArea]
set centre_x [$die xCenter]
set centre_y [$die yCenter]
lassign [lrange [[driver_of $net] getAvgXY] 1 2] root_x root_y
utl::report [format "clock trunk of %d nets, root %s at (%.1f, %.1f) um, %.1f um from the die centre" \
  [llength $trunk] [$net getName] [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] \
  [expr {double(abs($root_x - $centre_x) + abs($root_y - $centre_y)) / $dbu}]]

# the tree as built
estimate_parasitics -placement
report_clock_skew -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1

# port budgets now count from the tree's mean arrival
set clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# -case_ports takes in the scan_en tree, which is constant in both modes and so
# needs only its slew and load repaired
repair_design -case_ports
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $::env(REPORT_DIR)/placement_faults.rpt
global_connect
check_supply_pins

# figures
estimate_parasitics -placement
report_clock_skew -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_clock_latency -corner slow -digits 1
report_clock_latency -corner fast -digits 1
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORT_DIR)/worst_endpoints.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/worst_path.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/worst_hold_path.rpt
report_design_area

# register clock arrivals as the port budgets count them, clock gates and SRAMs left out
dict for {corner pins} [::clock_arrival::sinks [get_name [lindex [all_clocks] 0]]] {
  set arrivals [lsort -real [dict values $pins]]
  utl::report [format "%s corner: %d registers, clock arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# depth and fanout of the enable tree
set level 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
set widest 0
set enable_pins 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
        lappend next [$output getNet]
      } else {
        incr enable_pins
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set nets $next
  incr level
}
utl::report "scan enable tree: $level net levels, fanout at most $widest, $enable_pins pins at its ends"

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
