# ============================================================================
# sdc_view.tcl : constraints of one mode and corner, written out
# ============================================================================

foreach liberty $::env(HANDOFF_LIBS) {
  read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design scheduler

# The port budgets count from the mean clock arrival, which needs the
# parasitics of the corner.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
report_worst_slack -max
report_worst_slack -min

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_RAW_SDC)
