# ============================================================================
# macro_place.tcl : counter-bank SRAMs as four mirrored pairs
# ============================================================================

set block       [ord::get_db_block]
set core        [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# Bus columns and the north band, as in regions.tcl
set column_width 10.0
set north_band   12.0

# Macro bottoms lie on multiples of 2.16 um, where rows (0.27 um) and the M4
# tracks that meet the macro pins (0.048 um) line up.
set grid_x 0.054
set grid_y 2.16

# ----------------------------------------------------------------------------
# SRAMs by bank
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    error "Macro [$inst getName] names no bank"
  }
  lappend macros [list $bank $inst]
}
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] != 8} {
  error "Expected 8 SRAMs, found [llength $macros]"
}

# ----------------------------------------------------------------------------
# Bank row
# ----------------------------------------------------------------------------

# Bank b owns slice b between the bus columns. Each pair stands back to back on
# the border of its two slices: bank 2k unturned, with its pins facing west into
# slice 2k, and bank 2k+1 mirrored, with its pins facing east into slice 2k+1.
set slice_left  [expr {$core_left + $column_width}]
set slice_width [expr {($core_right - $core_left - 2 * $column_width) / 8.0}]

set master       [[lindex $macros 0 1] getMaster]
set macro_width  [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
# The two macros of a pair stand one M4 pitch or more apart, as the router
# holds the obstructions along their backs to the spacing rules.
set macro_gap    0.048
set macro_pitch  [expr {ceil(($macro_width + $macro_gap) / $grid_x - 1e-6) * $grid_x}]
set macro_bottom [expr {floor(($core_top - $north_band - $macro_height) / $grid_y) * $grid_y}]

foreach entry $macros {
  lassign $entry bank inst
  set pair   [expr {$bank / 2}]
  set border [expr {$slice_left + (2 * $pair + 1) * $slice_width}]
  set left   [expr {round(($border - $core_left) / $grid_x) * $grid_x + $core_left - $macro_pitch}]
  if {$bank % 2 == 0} {
    set x $left
    set orientation R0
  } else {
    set x [expr {$left + $macro_pitch}]
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $macro_bottom] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Bank %d: %s at %.3f %.3f %s" $bank [$inst getName] $x $macro_bottom $orientation]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are cut at the halo round each macro, which keeps cells off its edges.
# A row piece shorter than 14 um gets no taps, so every gap must be wider.
set halo     [lindex $::env(MACRO_ROWS_HALO_X) 0]
set edges    [list $core_left]
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
lappend edges $core_right
set edges [lsort -real $edges]
for {set k 0} {$k < [llength $edges] - 1} {incr k 2} {
  set gap [expr {[lindex $edges [expr {$k + 1}]] - [lindex $edges $k]}]
  if {$gap > 0.1 && $gap - 2 * $halo < 14.0} {
    error [format "Row piece of %.2f um beside a macro is under 14 um" [expr {$gap - 2 * $halo}]]
  }
}
