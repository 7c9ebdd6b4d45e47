set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/eco_scan.tcl
set_thread_count $::env(THREADS)

foreach lef $lef_files {
  read_lef $lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $top_module
set block [ord::get_db_block]
set db [ord::get_db]

# scan twins under the same names, as in the scan_swap stage
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $enable_net
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base flavour]
      || ![dict exists $scan_twins $base]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK Q QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $base]$flavour] $name]
  foreach pin {D CLK QN} {
    if {[dict exists $nets $pin]} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$flop findITerm SE] connect $enable_net
  if {[dict exists $nets Q]} {
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] ${name}_q_inverter]
    set inner [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inner
    [$inverter findITerm A] connect $inner
    [$inverter findITerm Y] connect [dict get $nets Q]
  }
  incr swapped
}
utl::report "$swapped flip-flops swapped to scan twins"

# base chains and places
lassign [read_chains $::env(CHAIN_FILE)] chains out_links
set base_names [dict create]
dict for {chain flops} $chains {
  foreach flop $flops {
    dict set base_names [register_key [lindex $flop 0]] [lindex $flop 0]
  }
}
set places [read_places $::env(PLACE_FILE)]

# registers keep the names of this netlist, through which the equivalence check
# pairs them, and the layout update pairs them with the base by key
set new_flops {}
set eco_names [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set key [register_key $name]
  if {![dict exists $base_names $key]} {
    lappend new_flops $name
    continue
  }
  dict set eco_names $key $name
  if {[dict get $base_names $key] ne $name} {
    utl::report "$name is [dict get $base_names $key] in the base"
  }
}
set new_flops [lsort -dictionary $new_flops]
utl::report "[llength $new_flops] new flip-flops"

# chain regions of the base
set regions [dict create]
dict for {chain flops} $chains {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [dict get $places [lindex $flop 0]] master x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  dict set regions $chain [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# the chain whose region holds a place, or lies nearest it
proc region_chain {regions x y} {
  set best ""
  set best_distance 0
  dict for {chain box} $regions {
    lassign $box x_low y_low x_high y_high
    set distance [expr {max(0.0, $x_low - $x, $x - $x_high) + max(0.0, $y_low - $y, $y - $y_high)}]
    set centre [expr {abs(($x_low + $x_high) / 2.0 - $x) + abs(($y_low + $y_high) / 2.0 - $y)}]
    if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && $centre < $best_centre)} {
      set best $chain
      set best_distance $distance
      set best_centre $centre
    }
  }
  return $best
}

# anchors
# A new flip-flop follows the nearest register of its module on the same clock
# net in the chain whose region holds it, so that the two can share a leaf and
# every chain keeps its region. Where the module has no such register, the
# nearest register of the chain on that net serves. Without rough places the new
# flip-flops stay out of the chains.
set anchors [dict create]
set placed [info exists ::env(NEW_PLACE_FILE)]
if {$placed} {
  set new_places [read_places $::env(NEW_PLACE_FILE)]
  set candidates [dict create]
  dict for {chain flops} $chains {
    foreach flop $flops {
      set name [lindex $flop 0]
      if {[dict exists $eco_names [register_key $name]]} {
        dict lappend candidates $chain [list [lindex [split $name .] 0] $name]
      }
    }
  }
  set output [open $::env(ANCHOR_FILE) w]
  puts $output "# new_flop x y anchor anchor_x anchor_y distance anchor_clock_net"
  foreach name $new_flops {
    if {![dict exists $new_places $name]} {
      utl::error FLW 120 "no rough place for $name"
    }
    lassign [dict get $new_places $name] x y
    set clock_net [[[$block findInst $name] findITerm CLK] getNet]
    set module [lindex [split $name .] 0]
    set chain [region_chain $regions $x $y]
    set best ""
    foreach same_module {1 0} {
      set best_distance 0
      foreach candidate [dict get $candidates $chain] {
        lassign $candidate candidate_module base_name
        if {$same_module && $candidate_module ne $module} {
          continue
        }
        set eco_name [dict get $eco_names [register_key $base_name]]
        if {[[[$block findInst $eco_name] findITerm CLK] getNet] ne $clock_net} {
          continue
        }
        lassign [dict get $places $base_name] master base_x base_y
        set distance [expr {abs($base_x - $x) + abs($base_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $base_name
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      utl::error FLW 125 "no register of chain $chain shares the clock net of $name"
    }
    dict lappend anchors [register_key $best] $name
    lassign [dict get $places $best] master best_x best_y orient status leaf
    puts $output [format "%s %.2f %.2f %s %.2f %.2f %.2f %s" $name $x $y $best $best_x $best_y $best_distance $leaf]
  }
  close $output
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
  }
  return [$iterm getNet]
}

# an odd link of the base gets one inverter, an even one none
proc link {net inversions name} {
  if {$inversions % 2 == 0} {
    return $net
  }
  set block [ord::get_db_block]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_inverter] $name]
  set inverted [odb::dbNet_create $block ${name}_net]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $inverted
  return $inverted
}

# chains in the order of the base, new flip-flops straight after their anchors
set plan [open $::env(PLAN_FILE) w]
puts $plan "# chain position instance master inversions cells"
set stitched 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order {}
  foreach flop [dict get $chains $chain] {
    lassign $flop name inversions
    set key [register_key $name]
    if {![dict exists $eco_names $key]} {
      utl::error FLW 124 "$name of chain $chain is gone from the netlist"
    }
    lappend order [list [dict get $eco_names $key] $inversions]
    if {[dict exists $anchors $key]} {
      foreach follower [lsort -dictionary [dict get $anchors $key]] {
        lappend order [list $follower 0]
      }
    }
  }

  set input_port [$block findBTerm "$scan_input_port\[$chain\]"]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_input_port\[$chain\]"]
    $input_port connect $net
  }
  set position 0
  foreach item $order {
    lassign $item name inversions
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
      utl::error FLW 122 "$name of chain $chain is no scan flip-flop of the netlist"
    }
    incr position
    set net [link $net $inversions scan_link_inverter_${chain}_$position]
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    puts $plan [format "%d %d %s %s %d 0" $chain $position $name [[$inst getMaster] getName] $inversions]
    incr stitched
  }

  # a buffer on scan_out in place of the tie cell, as in the scan_stitch stage
  set inversions [lindex [dict get $out_links $chain] 0]
  set net [link $net $inversions scan_link_inverter_${chain}_out]
  set port_net [[$block findBTerm "$scan_output_port\[$chain\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    $driver disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      set loads 0
      foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_output_buffer] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  puts $plan [format "%d out %s - %d 0" $chain "$scan_output_port\[$chain\]" $inversions]
}
close $plan

set open_inputs [expr {$swapped - $stitched}]
set expected_open [expr {$placed ? 0 : [llength $new_flops]}]
if {$open_inputs != $expected_open} {
  utl::error FLW 123 "$stitched of $swapped flip-flops stitched, $open_inputs scan inputs left open"
}
utl::report "$stitched flip-flops in $scan_chain_count chains, $open_inputs left out"

write_verilog $::env(OUTPUT_NETLIST)
