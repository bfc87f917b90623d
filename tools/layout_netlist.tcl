# ============================================================================
# layout_netlist.tcl : netlist of a layout database for simulation
# ============================================================================

read_db $::env(LAYOUT_DB)

# Tap cells stay out. Fill and decap cells get empty models in the simulation.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(LAYOUT_NETLIST)
