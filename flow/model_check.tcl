set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $::env(THREADS)
set handoff_dir $::env(HANDOFF_DIR)
set output_dir $::env(OUTPUT_DIR)
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
set view $::env(VIEW)
set view_name ${top_module}_${mode}_[string tolower $corner]
file mkdir $output_dir

# the kit at this corner, as for the model
set corner_liberty_files {}
foreach flavour $threshold_flavours {
  set vt ${flavour}VT
  lappend corner_liberty_files \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $macro_masters {
  lappend corner_liberty_files $platform_dir/lib/NLDM/$master.lib
}
foreach liberty $corner_liberty_files {
  read_liberty $liberty
}
foreach lef $lef_files {
  read_lef $lef
}

# routed netlist with its parasitics
if {$view eq "netlist"} {
  read_verilog $handoff_dir/$top_module.v
  link_design $top_module
  read_spef $handoff_dir/$top_module.spef
  set sdc_file $handoff_dir/$view_name.sdc
}

# one instance of the model's cell, each pin on a port of its own name
if {$view eq "model"} {
  read_lef $handoff_dir/$top_module.lef
  read_liberty $::env(MODEL_FILE)
  set directions {}
  set bits {}
  foreach pin [get_lib_pins */$top_module/*] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    set name [get_name $pin]
    if {![regexp {^(.+)\[([0-9]+)\]$} $name -> name bit]} {
      set bit ""
    }
    dict set directions $name $direction
    dict lappend bits $name $bit
  }
  if {[dict size $directions] == 0} {
    utl::error FLW 180 "$::env(MODEL_FILE) has no cell $top_module with ports"
  }

  set wrapper_file $output_dir/${view_name}_wrapper.v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module ${top_module}_model ([join [dict keys $directions] {, }]);"
  set connections {}
  dict for {name direction} $directions {
    set range ""
    set indices [dict get $bits $name]
    if {[lindex $indices 0] ne ""} {
      set indices [lsort -integer $indices]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    puts $wrapper "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  puts $wrapper "  $top_module block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design ${top_module}_model

  # The port delays count from a register's clock pin inside the block, which
  # the model does not have. The references are taken out, so the delays count
  # from the clock edge at clk. Required and arrival times at the ports do not
  # depend on the port delays, so they compare with the netlist's all the same.
  set sdc [open $handoff_dir/$view_name.sdc]
  set constraints [read $sdc]
  close $sdc
  set references [regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $constraints "" constraints]
  puts "port delays with an inner reference pin: $references"
  set sdc_file $output_dir/${view_name}_model.sdc
  set sdc [open $sdc_file w]
  puts -nonewline $sdc $constraints
  close $sdc
}

if {![info exists sdc_file]} {
  utl::error FLW 181 "VIEW is $view, not netlist or model"
}
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# required times at the inputs, arrival times at the outputs
proc port_time {port property} {
  set value [get_property $port $property]
  if {[string match -nocase *inf* $value]} {
    return "-"
  }
  return [format %.3f $value]
}

set table_file $output_dir/${mode}_[string tolower $corner]_$view.tsv
set table [open $table_file w]
puts $table "port\tdirection\tmax\tmin"
set count 0
foreach port [all_inputs -no_clocks] {
  puts $table "[get_full_name $port]\tinput\t[port_time $port required_max]\t[port_time $port required_min]"
  incr count
}
foreach port [all_outputs] {
  puts $table "[get_full_name $port]\toutput\t[port_time $port arrival_max]\t[port_time $port arrival_min]"
  incr count
}
puts $table "# ports $count"
close $table
puts "port times of $count ports in $table_file"
