set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $enable_net
}

# each flip-flop becomes its scan twin under the same name, SE on the enable port
set swapped 0
set inverted 0
set left_out {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> base flavour]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    if {[string match DFF* $base]} {
      lappend left_out [$inst getName]
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $base]$flavour]
  set instance_name [$inst getName]
  set nets {}
  foreach pin {D CLK Q QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $instance_name]
  foreach pin {D CLK QN} {
    if {[dict exists $nets $pin]} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$flop findITerm SE] connect $enable_net

  # the twin has QN alone, so a flop that drove Q gets an inverter behind it
  if {[dict exists $nets Q]} {
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] ${instance_name}_q_inverter]
    set inner [odb::dbNet_create $block ${instance_name}_qn]
    [$flop findITerm QN] connect $inner
    [$inverter findITerm A] connect $inner
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}
utl::report "$swapped flip-flops swapped to scan twins, $inverted with an inverter on Q"
if {[llength $left_out] > 0} {
  utl::warn FLW 40 "[llength $left_out] flip-flops have no scan twin and stay out of the chains, first: [lindex $left_out 0]"
}
if {$swapped == 0} {
  utl::error FLW 41 "no flip-flop was swapped"
}

global_connect
check_supply_pins

write_db $::env(OUTPUT_DB)
