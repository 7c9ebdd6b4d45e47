set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $::env(THREADS)
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]

# one corner a session, since with several loaded a model takes the slow
# corner's clock-to-output delays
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
read_db $::env(INPUT_DB)
read_spef $handoff_dir/$top_module.spef

# The integrator drives the inputs from its own cells, so the model must not
# hold the driving cell's delay already. The SDC's driving cells are kept
# aside while the model is written, and applied before the SDC is written.
rename set_driving_cell apply_driving_cell
set held_drivers {}
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}

set scan_en_free 0
set clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[llength $held_drivers] == 0} {
  error "the constraints of $mode set no driving cell"
}

set view_name ${top_module}_${mode}_[string tolower $corner]
if {$::env(WRITE_MODEL)} {
  write_timing_model -library_name $view_name $handoff_dir/$view_name.lib
}

foreach driver $held_drivers {
  apply_driving_cell {*}$driver
}
write_sdc -no_timestamp -digits 3 $handoff_dir/$view_name.sdc
report_worst_slack -max
report_worst_slack -min
