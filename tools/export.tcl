read_db $::env(EXPORT_DB)
write_verilog $::env(EXPORT_NETLIST)

# copy for the equivalence check
# the stitched chains drive scan_out, which the RTL ties low, so the ports go and
# their nets stay as inner wires; the database on disk is not written back
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 16} {
  error "expected 16 scan outputs, removed $removed"
}
write_verilog $::env(EXPORT_NETLIST_WITHOUT_SCAN)
