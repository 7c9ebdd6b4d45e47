set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/checks.tcl
set_thread_count $::env(THREADS)
file mkdir $::env(REPORT_DIR)

define_corners slow fast
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
read_db $::env(INPUT_DB)

# decap cells first and plain fillers in the gaps they leave, each flavour's own
# set, since a decap of 22 sites stands for eleven fillers: with plain fillers
# alone the database more than doubles, and sign-off then times one session at a time
set gap_cells {}
foreach flavour $threshold_flavours {
  foreach sites {10 6 4 2 1} {
    lappend gap_cells DECAPx${sites}_ASAP7_75t_$flavour
  }
  lappend gap_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $gap_cells
global_connect
check_supply_pins
check_placement -verbose -report_file_name $::env(REPORT_DIR)/placement_faults.rpt

# the database and DEF come before extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# figures on extracted wires
# constraints as after the tree
set scan_en_free 0
set clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_skew -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_clock_latency -corner slow -digits 1
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/worst_path.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $::env(REPORT_DIR)/worst_hold_path.rpt
report_design_area
