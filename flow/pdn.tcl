# ============================================================================
# pdn.tcl : M1/M2 rails, M5 ties, M8/M9 mesh and SRAM grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Tie pitch from the SRAM pairs
# ----------------------------------------------------------------------------

# The rails and the M8 straps both run east-west, so a rail under an M8 strap
# of the other net could reach neither M8 nor M9. Narrow M5 ties cross the
# rails instead and carry them up to the M8 straps. Their pitch divides the
# pitch of the SRAM pairs, so that a tie of each net stands just inside every
# row end beside a macro, where the bank logic draws the most current.
set block       [ord::get_db_block]
set core        [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set row_halo    [lindex $::env(MACRO_ROWS_HALO_X) 0]

set macro_lefts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_lefts [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
}
set macro_lefts [lsort -real $macro_lefts]
if {[llength $macro_lefts] != 8} {
  error "Expected 8 SRAMs, found [llength $macro_lefts]"
}
set pair_pitch [expr {[lindex $macro_lefts 2] - [lindex $macro_lefts 0]}]

set tie_width   0.216
set tie_gap     0.3
set tie_target  5.4
set tie_pitch   [expr {$pair_pitch / round($pair_pitch / $tie_target)}]

# The ground tie of a pair comes first, and the pair ends 0.3 um inside the
# row end west of the first SRAM pair.
set row_end     [expr {[lindex $macro_lefts 0] - $row_halo}]
set pair_width  [expr {2 * $tie_width + $tie_gap}]
set first_tie   [expr {$row_end - 0.3 - $pair_width}]
set tie_offset  [expr {fmod($first_tie - $core_left, $tie_pitch)}]
puts [format "Grid: M5 tie pairs every %.3f um from %.3f um, %.2f um inside the row ends" \
  $tie_pitch [expr {$core_left + $tie_offset}] 0.3]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M8 and M9 take 60% of their area, which holds the static drop under the
# specification's 2% with the bumps of the sign-off configuration. Each stack
# from a rail is at most four cuts wide, so that the tracks beside it stay
# free for signals, and each one from a tie to M8 at most eight cuts long, as
# the deck allows M6 no wider than 0.64 um across. The cut pitches keep the
# V6 and V8 arrays within the spacing rules of the kit's deck.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $tie_width -spacing $tie_gap -pitch $tie_pitch -offset $tie_offset
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -cut_pitch 0.078 -max_columns 4
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run east-west on M4 across the whole macro. M5 straps
# join them and carry them up to the core's M8 straps, with stacks of at most
# eight cuts as in the core.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0 0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
