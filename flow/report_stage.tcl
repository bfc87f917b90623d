# ============================================================================
# report_stage.tcl : timing, clocks and area of a saved stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
source $::env(LONGLIFE_LAYERS)

# Behind the tree the reports cover both modes, as sign-off does.
if {![string match 3_* $stage]} {
  source [file join [file dirname [info script]] modes.tcl]
}

# Estimates price clock wires as M5, as the tree was built.
switch $::env(REPORT_PARASITICS) {
  placement      {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing { estimate_parasitics -global_routing }
  extraction     {
    set_extraction_rules_file $::env(RCX_RULES)
    extract_parasitics -for_timing
  }
}

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# Worst transition on clock pins and nets, against the 40 ps clock limit
set worst_clock_slew 0.0
foreach pin [get_pins -quiet -hierarchical * -filter "is_clock"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst_clock_slew} {
    set worst_clock_slew $slew
  }
}
puts [format "Clock: worst transition at clock pins %.1f ps" $worst_clock_slew]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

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
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "Stage %s: %d cells, cell area %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $stage $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Tree without derates
# ----------------------------------------------------------------------------

# Insertion delay and skew of the tree itself at each corner, with the
# derates taken off, as the clock targets count them.
unset_timing_derate
foreach scene {slow fast} {
  puts "Clock tree at the $scene corner, without derates:"
  report_clock_latency -scenes $scene
}

