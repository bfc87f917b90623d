# ============================================================================
# modes.tcl : functional and shift modes behind the clock tree
# ============================================================================

# Repairs see both modes at both corners, as sign-off times them. The
# functional mode leaves scan_en free, so that its buffer tree is repaired
# and the shift paths get hold repair at the functional clock too. The shift
# mode adds the paths from scan_in and to scan_out, which the functional mode
# only bounds. The functional mode stays the current one, whose constraints
# the flow writes out after each step.
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1

set_mode func
read_sdc $::env(SCHEDULER_SDC)

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SCHEDULER_SHIFT_SDC)

set_mode func
