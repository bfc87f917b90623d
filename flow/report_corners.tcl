# ============================================================================
# report_corners.tcl : slack of each mode at each corner, and cell counts
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
source $::env(LONGLIFE_LAYERS)

# Every layout is timed with each corner's own derates, as sign-off times
# it, whatever modes its repairs saw.
source [file join [file dirname [info script]] modes_corners.tcl]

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
  default        { error "Corners: no parasitics named $::env(REPORT_PARASITICS)" }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc worst_slack {scene delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "Corners: no $delay path in scene $scene"
  }
  return $worst
}

puts "Corners: $stage, ps"
puts [format "Corners: %-12s %10s %10s" Scene Setup Hold]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "Corners: %-12s %10.2f %10.2f" $scene [worst_slack $scene max] [worst_slack $scene min]]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Hold buffers keep the name that hold repair gives them
set cells       0
set cell_area   0.0
set hold_cells  0
set slvt_cells  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
puts [format "Corners: %d cells, cell area %.1f um2, %d hold buffers, %d SLVT cells" \
  $cells $cell_area $hold_cells $slvt_cells]

# Power without activity files, at each corner of the functional mode
foreach scene {func_slow func_fast} {
  puts "Corners: power of $scene"
  report_power -scene $scene
}
