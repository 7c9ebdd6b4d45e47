set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)
file mkdir $::env(REPORT_DIR)

read_db $::env(INPUT_DB)

# router violations, wiring faults by metal alone, antennas
drt::check_drc -output_file $::env(REPORT_DIR)/drc.rpt
set source [open $::env(REPORT_DIR)/drc.rpt]
set text [read $source]
close $source
set markers [regexp -all -line {^\s*violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  utl::error FLW 171 "$::env(REPORT_DIR)/drc.rpt holds no marker that can be counted"
}
set wiring [check_wiring -verbose]
set antennas [check_antennas -report_file $::env(REPORT_DIR)/antennas.rpt]

set report [open $::env(REPORT_FILE) w]
puts $report "router violations $markers"
puts $report "wiring faults     $wiring"
puts $report "antenna nets      $antennas"
close $report
if {$markers + $wiring + $antennas > 0} {
  utl::error FLW 170 "$markers router violations, $wiring wiring faults, $antennas antenna nets"
}

set verdict [open $::env(VERDICT_FILE) w]
puts $verdict "routing: no router violation, wiring fault or antenna violation"
close $verdict
