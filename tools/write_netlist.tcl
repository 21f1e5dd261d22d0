read_db $::env(ODB_FILE)

# Fill, tap and decap cells have no function and stay out of the netlists.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)

# EQUIVALENCE COPY
# The RTL ties the scan outputs low and the chains are stitched in layout, so the copy for the
# equivalence check goes without them.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical_only $::env(EQUIV_NETLIST_FILE)
exit
