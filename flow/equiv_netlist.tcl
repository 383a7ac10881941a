# Netlist for the equivalence check

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Drop the scan outputs
# The RTL ties them low, so the check leaves them out on both sides and holds scan_en low.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Write without the taps
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(EQUIV_NETLIST)
