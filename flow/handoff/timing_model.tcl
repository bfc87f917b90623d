# ============================================================================
# timing_model.tcl : Liberty model of the routed block at one corner
# ============================================================================

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach liberty $::env(HANDOFF_LIBS) {
  read_liberty $liberty
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Functional constraints without port drivers, and the long-life derates of
# the corner
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)

# Settings of the layout tool that bring its delays to sign-off's
foreach hook $::env(HANDOFF_MODEL_HOOKS) {
  source $hook
}

report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name scheduler_$corner -cell_name scheduler $::env(HANDOFF_RAW_LIB)
