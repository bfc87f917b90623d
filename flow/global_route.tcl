# ============================================================================
# global_route.tcl : layers and modes ahead of global routing
# ============================================================================

# The layers are read again, as the clock trunk layers were set after the
# floorplan, and the repairs after global routing see both modes.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] modes.tcl]

# The repair after global routing works from the wires that sign-off will
# extract, and keeps data transitions 10% under the 70 ps limit. The nets
# that the routed block brought nearest the limit were short carry nets of
# full adders, which exist only at x1, and the margin lets repair buffer them.
set ::env(SLEW_MARGIN) 10

# The repair after global routing also sizes drivers before it buffers, as
# at placement, with the wires of the global routes. At the margin above it
# added 1,300 to 2,500 buffers without this.
set ::driver_sizing_script [file join [file dirname [info script]] driver_sizing.tcl]
set ::flop_downsizing_script [file join [file dirname [info script]] flop_downsizing.tcl]
if {[info commands ::repair_design_buffers] eq ""} {
  rename ::repair_design_helper ::repair_design_buffers
}
# Sizing here keeps a 25% margin, as sign-off's extraction read the far ends
# of 60 um wires up to 18 ps slower than the global routes did.
proc ::repair_design_helper {} {
  set ::env(SIZING_WIRES) global_routing
  set ::env(DRIVER_SLEW_MARGIN) 25
  source $::flop_downsizing_script
  source $::driver_sizing_script
  ::repair_design_buffers
}

# Setup and hold repair after global routing takes the same options of the
# tool as the repairs after the tree, and the input port buffers are
# stepped to slower delay cells first, as after the tree.
if {[info commands ::repair_timing_default] eq ""} {
  rename ::repair_timing_helper ::repair_timing_default
}
set ::port_hold_script [file join [file dirname [info script]] port_hold.tcl]
proc ::repair_timing_helper {args} {
  source $::port_hold_script
  ::repair_timing_default {*}$args {*}$::env(SETUP_REPAIR_OPTIONS) {*}$::env(HOLD_REPAIR_OPTIONS)
}
