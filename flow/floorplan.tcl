# ============================================================================
# floorplan.tcl : starting utilization of the frozen outline
# ============================================================================

# The die and core are frozen in config.mk (DIE_AREA, CORE_AREA). The
# starting utilization as sign-off counts it (cells after the scan swap, port
# buffers, taps and macros over the core area) is estimated here and reported
# against FLOORPLAN_UTILIZATION, so that a change of the netlist shows.

set block       [ord::get_db_block]
set db          [ord::get_db]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }

  # Each DFFHQN is counted as the SDFH that will replace it.
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_.*)$} [$master getName] -> size suffix]} {
    set master [$db findMaster SDFH${size}_${suffix}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Every port but the clocks gets a buffer before placement.
set buffer_area [master_area [$db findMaster BUFx2_ASAP7_75t_L]]
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {core_clk apb_clk}} {
    incr port_count
  }
}
set cell_area [expr {$cell_area + $port_count * $buffer_area}]

# ----------------------------------------------------------------------------
# Utilization of the frozen core
# ----------------------------------------------------------------------------

lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set rows        [expr {int(round($core_height / $row_height))}]
set sites       [expr {int(round($core_width / $site_width))}]

# Taps stand every 50 um along each row, with one at each end.
set tap_pitch   50.0
set tap_area    [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set tap_count   [expr {$rows * (2 + $core_width / $tap_pitch)}]
set utilization [expr {($cell_area + $macro_area + $tap_count * $tap_area) / ($core_width * $core_height)}]

puts [format "Floorplan: %d flops, cells %.1f um2 after the scan swap and with %d port buffers, macros %.1f um2, about %.0f taps" \
  $flop_count $cell_area $port_count $macro_area $tap_count]
puts [format "Floorplan: frozen core %d rows by %d sites (%.3f by %.3f um), die %.3f by %.3f um" \
  $rows $sites $core_width $core_height [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]
puts [format "Floorplan: starting utilization %.1f%% (target %.0f%%)" \
  [expr {100.0 * $utilization}] [expr {100.0 * $::env(FLOORPLAN_UTILIZATION)}]]
