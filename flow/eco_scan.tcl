# registers pair with the base by name without the kind suffix of synthesis
# ($_DFF_P_, $_SDFF_PP0_), which may change between two runs
proc register_key {name} {
  regsub {\$_[A-Za-z0-9_]+$} $name {} key
  return $key
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# back through buffers and inverters to a flip-flop or an input port:
# {kind name inversions cells}
proc scan_source {net} {
  set inversions 0
  set cells 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions $cells]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none [$net getName] $inversions $cells]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL"} {
      if {[[$driver getMTerm] getName] ne "QN"} {
        return [list other [$inst getName]/[[$driver getMTerm] getName] $inversions $cells]
      }
      return [list flop [$inst getName] $inversions $cells]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list other [$inst getName] $inversions $cells]
    }
    incr cells
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list none [$inst getName]/A $inversions $cells]
    }
  }
}

# chains from scan_in to scan_out, each a list of {flip-flop inversions cells}
# of the link into SI, and the links into scan_out
proc trace_chains {block} {
  global scan_chain_count scan_input_port scan_output_port
  set previous [dict create]
  set following [dict create]
  set starts [dict create]
  set flop_count 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} {
      continue
    }
    incr flop_count
    set name [$inst getName]
    if {[$si getNet] eq "NULL"} {
      utl::error FLW 110 "$name has an open scan input"
    }
    set source [scan_source [$si getNet]]
    lassign $source kind from
    switch $kind {
      flop {
        if {[dict exists $following $from]} {
          utl::error FLW 111 "$from feeds two scan inputs"
        }
        dict set following $from $name
      }
      port {
        dict set starts $from $name
      }
      default {
        utl::error FLW 112 "scan input of $name traces back to $kind $from"
      }
    }
    dict set previous $name $source
  }

  set chains [dict create]
  set out_links [dict create]
  set listed 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port "$scan_input_port\[$chain\]"
    if {![dict exists $starts $port]} {
      utl::error FLW 113 "no flip-flop follows $port"
    }
    set name [dict get $starts $port]
    set flops {}
    while {1} {
      lassign [dict get $previous $name] kind from inversions cells
      lappend flops [list $name $inversions $cells]
      incr listed
      if {![dict exists $following $name]} {
        break
      }
      set name [dict get $following $name]
    }
    dict set chains $chain $flops

    set port "$scan_output_port\[$chain\]"
    lassign [scan_source [[$block findBTerm $port] getNet]] kind from inversions cells
    if {$kind ne "flop" || $from ne $name} {
      utl::error FLW 114 "$port traces back to $kind $from, not to $name"
    }
    dict set out_links $chain [list $inversions $cells]
  }
  if {$listed != $flop_count} {
    utl::error FLW 115 "chains hold $listed of $flop_count scan flip-flops"
  }
  return [list $chains $out_links]
}

# chain file
proc read_chains {file_name} {
  set chains [dict create]
  set out_links [dict create]
  set source [open $file_name]
  while {[gets $source line] >= 0} {
    if {[string match #* $line]} {
      continue
    }
    # split, not list words, since the names carry backslashes
    lassign [regexp -all -inline {\S+} $line] chain position name master inversions cells
    if {$position eq "out"} {
      dict set out_links $chain [list $inversions $cells]
    } else {
      dict lappend chains $chain [list $name $inversions $cells]
    }
  }
  close $source
  return [list $chains $out_links]
}

# anchor file
proc read_anchors {file_name} {
  set anchors [dict create]
  set source [open $file_name]
  while {[gets $source line] >= 0} {
    lassign [regexp -all -inline {\S+} $line] name x y anchor anchor_x anchor_y distance leaf
    if {![string match #* $name]} {
      dict set anchors $name [list $anchor $leaf]
    }
  }
  close $source
  return $anchors
}

# place file, ports with the master PORT
proc read_places {file_name} {
  set places [dict create]
  set source [open $file_name]
  while {[gets $source line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {![string match #* [lindex $fields 0]]} {
      dict set places [lindex $fields 0] [lrange $fields 1 end]
    }
  }
  close $source
  return $places
}

proc clock_net_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return -
  }
  return [[$pin getNet] getName]
}
