read_db $::env(DATABASE)
write_verilog $::env(NETLIST)

# CHECKED COPY
# The copy loses the scan outputs, as the reference does, and the taps, which have no function.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match scan_out* [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(CHECKED)
