set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/eco_scan.tcl
set_thread_count $::env(THREADS)

define_corners slow fast
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
read_db $::env(INPUT_DB)
set scan_en_free 0
set clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set clock_name [get_name [lindex [all_clocks] 0]]
set faults {}

# slack by corner
set report [open $::env(TIMING_FILE) w]
puts $report [format "%-6s %6s %10s %10s %10s %10s" scene corner setup_ps setup_tns hold_ps hold_tns]
set figures {}
foreach {scene corner} {slow SS fast FF} {
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  puts $report [format "%-6s %6s %10.2f %10.2f %10.2f %10.2f" $scene $corner $setup \
    [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene]]
  lappend figures [format "setup %.2f ps and hold %.2f ps at %s" $setup $hold $corner]
  if {$setup < 0} {
    lappend faults [format "setup slack %.2f ps at %s" $setup $corner]
  }
  if {$hold < 0} {
    lappend faults [format "hold slack %.2f ps at %s" $hold $corner]
  }
}
close $report
foreach scene {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $scene -group_path_count 5 -endpoint_path_count 1 -format end >> $::env(TIMING_FILE)
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(TIMING_FILE)

# late arrival at SS or early arrival at FF of a clock pin
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($::clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 160 "no arrival of $::clock_name at [get_full_name $pin]"
  }
  return [expr {$scene eq "slow" ? $late : $early}]
}

# clock leaves of the new flip-flops
set report [open $::env(LEAF_FILE) w]
puts $report [format "%-52s %-22s %-22s %9s %9s %9s %9s  %s" new_flop leaf anchor_leaf ss_late anchor ff_early anchor anchor]
dict for {name entry} [read_anchors $::env(ANCHOR_FILE)] {
  lassign $entry anchor planned_leaf
  set flop [$block findInst $name]
  set anchor_inst [$block findInst $anchor]
  if {$anchor_inst eq "NULL"} {
    # a register that the layout update renamed after the ECO netlist
    foreach iterm [[$block findNet $planned_leaf] getITerms] {
      if {[register_key [[$iterm getInst] getName]] eq [register_key $anchor]} {
        set anchor_inst [$iterm getInst]
      }
    }
  }
  if {$flop eq "NULL" || $anchor_inst eq "NULL"} {
    lappend faults "$name or its anchor $anchor is missing"
    continue
  }
  set leaf [clock_net_of $flop]
  set anchor_leaf [clock_net_of $anchor_inst]
  set arrivals {}
  foreach scene {slow fast} {
    foreach inst [list $flop $anchor_inst] {
      lappend arrivals [clock_arrival [get_pins "[$inst getName]/CLK"] $scene]
    }
  }
  puts $report [format "%-52s %-22s %-22s %9.1f %9.1f %9.1f %9.1f  %s" $name $leaf $anchor_leaf {*}$arrivals [$anchor_inst getName]]
  if {$leaf ne $anchor_leaf} {
    lappend faults "$name is on $leaf, its anchor on $anchor_leaf"
  }
}
close $report

if {[llength $faults] > 0} {
  utl::error FLW 161 "timing and clock leaves: [join $faults {, }]"
}
set verdict [open $::env(VERDICT_FILE) w]
puts $verdict "timing on extracted wires: [join $figures {, }], every new flip-flop on its anchor's clock leaf"
close $verdict
