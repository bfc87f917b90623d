# ============================================================================
# global_route_900.tcl : global routing of the 900 MHz grade
# ============================================================================

source [file join [file dirname [info script]] global_route.tcl]

# At 900 MHz setup repair after global routing sizes some loads up beyond
# what their drivers carry within the 70 ps transition limit (run A: an
# AO32x1 into an INVx13 at 93 ps), so the limits are repaired once more
# behind it.
if {[info commands ::repair_timing_before_limits] eq ""} {
  rename ::repair_timing_helper ::repair_timing_before_limits
}
proc ::repair_timing_helper {args} {
  ::repair_timing_before_limits {*}$args
  ::repair_design_buffers
}
