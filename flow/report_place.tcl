# ============================================================================
# report_place.tcl : timing, area and congestion of the placed design
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/3_place_electrical.rpt

# ----------------------------------------------------------------------------
# Area and utilization
# ----------------------------------------------------------------------------

report_design_area

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "Placed: %d cells, cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# A global route of the placed design, thrown away after its report
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $reports/3_place_congestion.rpt -allow_congestion
