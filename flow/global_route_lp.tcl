# ============================================================================
# global_route_lp.tcl : repair after global routing at each corner
# ============================================================================

# The step runs after global routing in place of the flow's own repair,
# which SKIP_INCREMENTAL_REPAIR turns off.
set flow_dir [file dirname [info script]]
source $::env(REPAIR_MODES_TCL)
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------

# Scan flops go back to smaller sizes and drivers are sized on the global
# routes before the repair buffers. Sizing keeps a 25% margin, as sign-off's
# extraction read the far ends of 60 um wires up to 18 ps slower than the
# global routes did.
set ::env(SIZING_WIRES) global_routing
set ::env(DRIVER_SLEW_MARGIN) 25
source [file join $flow_dir flop_downsizing.tcl]
source [file join $flow_dir driver_sizing.tcl]

# Data transitions stay 10% under the 70 ps limit
set ::env(SLEW_MARGIN) 10
repair_design -slew_margin $::env(SLEW_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
source [file join $flow_dir port_hold.tcl]

# The finish of setup repair is left out where SKIP_LAST_GASP is set. Behind
# the tree it upsized some 14,000 cells for about 1 ps once the margin was met.
set repair_options [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
                      -repair_tns $::env(TNS_END_PERCENT)]
if {[info exists ::env(SKIP_LAST_GASP)] && $::env(SKIP_LAST_GASP)} {
  lappend repair_options -skip_last_gasp
}

# Setup is repaired only where a mode misses its margin at a corner. On
# global routes the repair aims past the margin, and from a worst slack of
# 15.2 ps it sized 4,684 cells up to reach 49.1 ps (run L3).
set setup_worst ""
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$setup_worst eq "" || $slack < $setup_worst} {
      set setup_worst $slack
    }
  }
}
if {$setup_worst eq ""} {
  error "Global route: no setup path in any mode"
}
set repaired [expr {$setup_worst < $::env(SETUP_SLACK_MARGIN) ? "-setup -hold" : "-hold"}]
puts [format "Global route: worst setup %.2f ps before repair, repairing %s" $setup_worst $repaired]
repair_timing {*}$repaired {*}$repair_options {*}$::env(SETUP_REPAIR_OPTIONS) {*}$::env(HOLD_REPAIR_OPTIONS) -verbose

# Setup repair can size loads beyond what their drivers carry within the
# transition limit (run L2: one pin at 74.8 ps at sign-off), so the limits
# are repaired once more behind it.
repair_design -slew_margin $::env(SLEW_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# ----------------------------------------------------------------------------
# Antennas and guides
# ----------------------------------------------------------------------------

# The flow checked antennas and wrote the guides before this step, so both
# are done again on the repaired routes.
if {!$::env(SKIP_ANTENNA_REPAIR) && [info exists ::env(MAX_REPAIR_ANTENNAS_ITER_GRT)]} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
