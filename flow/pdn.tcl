# ============================================================================
# pdn.tcl : M1/M2 rails, M9 straps and M8 over the SRAMs
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Signals keep M1 to M7, so the rails reach the M9 straps by via stacks, two
# cuts wide to leave the tracks beside them free. The grid's pins are its M9
# straps. M8 straps across the core are left out: above rails that join M9
# directly, the grid builder takes every rail between them for an unjoined
# channel and stops.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.078 -max_columns 2

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run east-west on M4 across the whole macro. M5 straps
# join them, and M8 straps over each macro carry them to the M9 straps. The
# cut pitches of 0.078 um through V6 and 0.114 um on V8 keep the via arrays
# within the spacing rules of the kit's deck.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0 0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
