# latest arrival at a clock pin of the slow corner, in ps
proc late_clock_arrival {pin clock_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 100 "no arrival of $clock_name at [get_full_name $pin]"
  }
  return $late
}

# the clock pins of flip-flops and SRAMs, by the instance that drives their clock net
proc clock_pin_groups {clock_name} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm [get_name $pin]]
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 101 "clock pin [get_full_name $pin] has no driving cell"
    }
    dict lappend groups [$driver getName] [late_clock_arrival $pin $clock_name]
  }
  return $groups
}

# Groups of clock pins that arrive more than the window before the latest pin get
# a buffer ahead of their driving cell, one a round, so that the spread of late
# arrivals at the slow corner closes to the window. A group gets one only while its
# latest pin stays a buffer's delay (step) under the latest pin, so pins only move
# later and the latest arrival holds.
proc trim_clock_skew {clock_name window step rounds buffer_master estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics $estimate
    set groups [clock_pin_groups $clock_name]
    set arrivals [concat {*}[dict values $groups]]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set early {}
    dict for {driver times} $groups {
      if {[tcl::mathfunc::min {*}$times] < $latest - $window && [tcl::mathfunc::max {*}$times] + $step < $latest} {
        lappend early $driver
      }
    }
    utl::report [format "clock pins %d in %d groups, late arrival %.1f to %.1f ps, %d groups over %.1f ps early" \
      [llength $arrivals] [dict size $groups] $earliest $latest [llength $early] $window]
    if {$round == $rounds || [llength $early] == 0} {
      break
    }
    foreach name $early {
      set driver [$block findInst $name]
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set location [$driver getLocation]
      set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [list $name/$input] \
        -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
        -buffer_name clock_trim -net_name clock_trim]
      set inst [$block findInst [get_full_name $buffer]]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      incr added
    }
    detailed_placement
  }
  utl::report "$added clock trim buffers added"
  return $added
}
