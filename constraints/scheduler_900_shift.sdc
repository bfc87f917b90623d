# ============================================================================
# scheduler_900_shift.sdc : scan shift mode of the scheduler's 900 MHz grade
# ============================================================================

set mode shift

# Shared pieces. A flow that copies this file names their folder in
# CONSTRAINTS_DIR.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [file normalize [info script]]]
}

source [file join $constraints_dir clocks_900.sdc]

# scan_en is timed from its port in this mode (scan.sdc), so no case analysis
# holds it. Shift and capture paths are both timed at the tester's period.

source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir request_grant.sdc]
source [file join $constraints_dir credit.sdc]
source [file join $constraints_dir cell_bus.sdc]
source [file join $constraints_dir apb.sdc]
source [file join $constraints_dir scan.sdc]
source [file join $constraints_dir crossings.sdc]
