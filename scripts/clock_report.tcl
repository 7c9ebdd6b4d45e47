set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
source $root/flow/checks.tcl

set corner $::env(CLOCK_CORNER)
switch -- $corner {
  SS { set corner_liberty_files $liberty_files }
  FF { set corner_liberty_files $fast_liberty_files }
  TT {
    # typical corner, reported for the chip's tree; the SRAMs' one view is typical
    set corner_liberty_files {}
    foreach flavour $threshold_flavours {
      set vt ${flavour}VT
      lappend corner_liberty_files \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    }
    foreach master $macro_masters {
      lappend corner_liberty_files $platform_dir/lib/NLDM/$master.lib
    }
  }
  default { error "corner $corner is not SS, TT or FF" }
}
foreach name {DEF_FILE SPEF_FILE CLOCK_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
  set sdc_file $::env(CLOCK_SDC)
} else {
  set sdc_file $root/constraints/func.sdc
}

# design
foreach lef $lef_files {
  read_lef $lef
}
foreach liberty $corner_liberty_files {
  read_liberty $liberty
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# constraints as in the tree stage, budgets from the built tree
set clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# drivers without parasitics, leaving out those that drive no load, which
# the extraction skips (unused QN pins, open SRAM outputs)
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "no driver count in the parasitic annotation report"
}
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "driver $name of the annotation report not found"
  }
  set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  if {$net eq "NULL" || [llength [sta::net_load_pins $net]] == 0} {
    incr unloaded
  } else {
    incr unannotated
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "[llength $clocks] clocks in $sdc_file, one expected"
}
set clock [lindex $clocks 0]

set table [open $::env(CLOCK_TABLE) w]
puts $table "corner\t$corner"
puts $table "clock\t[get_name $clock]\t[get_property $clock period]"
puts $table "unannotated\t$unannotated\t$unloaded"

# arrivals are the rising edge's latest, with the late derates of the constraints
proc write_sink {table kind pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    set arrival none
  } else {
    set arrival [format %.2f $arrival]
  }
  puts $table [format "sink\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $kind [get_full_name $pin] \
    [[$inst getMaster] getName] $arrival [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [$pin instance] ref_name] in $macro_masters} {
    continue
  }
  write_sink $table register $pin
  incr count
}
foreach pin [all_registers -clock_pins -level_sensitive] {
  write_sink $table latch $pin
  incr count
}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  write_sink $table gate [$cell find_pin CLK]
  incr count
}

# the SRAM clock pins are looked up by name, so a macro that the timer
# does not take for a register is still listed
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    set pin [$cell find_pin $macro_clock_pin]
    if {$pin eq "NULL" || $pin eq ""} {
      error "[get_full_name $cell] has no pin $macro_clock_pin"
    }
    write_sink $table sram $pin
    incr count
  }
}
puts $table "end\t$count"
close $table
utl::report "$corner: $count clock pins written to $::env(CLOCK_TABLE), $unannotated loaded drivers without parasitics"
