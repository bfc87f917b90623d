# ============================================================================
# scheduler_900_func.sdc : functional mode of the scheduler's 900 MHz grade
# ============================================================================

set mode func

# Shared pieces. A flow that copies this file names their folder in
# CONSTRAINTS_DIR.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
    set constraints_dir [file dirname [file normalize [info script]]]
}

source [file join $constraints_dir clocks_900.sdc]

# Scan enable
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
    # The flow leaves scan_en free so that shift paths get hold repair too. It
    # changes only between shift and capture, so one core_clk period bounds it.
    set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports scan_en]
    # No hold check, because scan_en settles before the next clock.
    set_false_path -hold -from [get_ports scan_en]
} else {
    # Functional mode: every scan flop takes its functional input and every
    # clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
}

source [file join $constraints_dir boundary.sdc]
source [file join $constraints_dir request_grant.sdc]
source [file join $constraints_dir credit.sdc]
source [file join $constraints_dir cell_bus.sdc]
source [file join $constraints_dir apb.sdc]
source [file join $constraints_dir scan.sdc]
source [file join $constraints_dir crossings.sdc]
