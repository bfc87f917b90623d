# ============================================================================
# scheduler_shift.sdc : scan shift mode of the scheduler
# ============================================================================

set mode shift

# Shared pieces. A flow that copies this file names their folder in
# CONSTRAINTS_DIR.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [file normalize [info script]]]
}

source [file join $constraints_dir clocks.sdc]

# Scan enable
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir request_grant.sdc]
source [file join $constraints_dir credit.sdc]
source [file join $constraints_dir cell_bus.sdc]
source [file join $constraints_dir apb.sdc]
source [file join $constraints_dir scan.sdc]
source [file join $constraints_dir crossings.sdc]
