read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)

# EQUIVALENCE COPY
# The RTL ties the scan outputs low and the chains are stitched in layout, so the copy for the
# equivalence check goes without them.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST_FILE)
exit
