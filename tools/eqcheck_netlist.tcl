# ============================================================================
# eqcheck_netlist.tcl : placed netlist without scan outputs, for the proof
# ============================================================================

read_db $::env(EQCHECK_DB)
set block [ord::get_db_block]

# The RTL ties scan_out low and the chains drive it, so both sides lose it.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(EQCHECK_NETLIST)
