proc read_constraints {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set log [utl::teeStringEnd]
  set misses {}
  foreach line [split $log "\n"] {
    if {[regexp {(not found|does nothing|matches nothing)} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    utl::error FLW 1 "[llength $misses] constraints of $sdc_file match nothing, first: [lindex $misses 0]"
  }
}

# scan inputs that wait for the chains are left out
proc check_endpoints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::redirectStringEnd]
  set block [ord::get_db_block]
  set open_scan_inputs 0
  set endpoints {}
  foreach line [split $log "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
      continue
    }
    if {[regexp {^(.*)/SI$} $endpoint -> instance_name]} {
      set inst [$block findInst $instance_name]
      if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_scan_inputs
        continue
      }
    }
    lappend endpoints $endpoint
  }
  if {$open_scan_inputs > 0} {
    utl::report "$open_scan_inputs scan inputs are not stitched yet"
  }
  if {[llength $endpoints] > 0} {
    foreach endpoint [lrange $endpoints 0 19] {
      utl::report "  unconstrained $endpoint"
    }
    utl::error FLW 2 "[llength $endpoints] unconstrained endpoints"
  }
}

# every supply pin of every cell on a net of its kind
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set missing 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr missing
        if {$missing <= 10} {
          utl::warn FLW 3 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$missing > 0} {
    utl::error FLW 4 "$missing supply pins are unconnected"
  }
}

proc check_grid {report_dir} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
      utl::error FLW 5 "power grid of $net is not connected: $message"
    }
  }
  check_supply_pins
}

# the buffers and inverters of the scan enable tree, from its port down to the
# last of them, kept from resizing and removal: scan_en is constant in the
# functional constraints, so repair would otherwise size the tree for no load
proc keep_scan_enable_tree {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set kept 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match HB* $master] || [string match INV* $master])} {
          continue
        }
        $inst setDoNotTouch 1
        incr kept
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {$kept == 0} {
    utl::error FLW 92 "no buffer or inverter found on the scan enable tree from $port_name"
  }
  utl::report "scan enable tree: $kept buffers and inverters kept from resizing"
}
