# ============================================================================
# floorplan.tcl : die and core sized from the netlist
# ============================================================================

# The outline is sized for the starting utilization as sign-off counts it:
# cells after the scan swap, port buffers, taps and macros over the core area.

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
# Outline
# ----------------------------------------------------------------------------

set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect      $::env(FLOORPLAN_ASPECT)
set tap_area    [master_area [$db findMaster $::env(TAP_CELL_NAME)]]

# Taps stand every 50 um along each row, with one at each end.
set tap_pitch   50.0
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width  [expr {$core_height * $aspect}]
  set tap_count   [expr {$core_height / $row_height * (2 + $core_width / $tap_pitch)}]
  set core_area   [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $utilization}]
}

set rows  [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set sites [expr {int(ceil($rows * $row_height * $aspect / $site_width))}]

# A margin of four rows and twenty sites keeps the edge cells clear of the pins.
set margin_rows  4
set margin_sites 20
set core_left    [expr {$margin_sites * $site_width}]
set core_bottom  [expr {$margin_rows * $row_height}]
set core_right   [expr {$core_left + $sites * $site_width}]
set core_top     [expr {$core_bottom + $rows * $row_height}]
set die_width    [expr {$core_right + $margin_sites * $site_width}]
set die_height   [expr {$core_top + $margin_rows * $row_height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]

puts [format "Floorplan: %d flops, cells %.1f um2 after the scan swap and with %d port buffers, macros %.1f um2, about %.0f taps" \
  $flop_count $cell_area $port_count $macro_area $tap_count]
puts [format "Floorplan: core %d rows by %d sites (%.3f by %.3f um), die %.3f by %.3f um, utilization %.1f%%" \
  $rows $sites [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area + $tap_count * $tap_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]
