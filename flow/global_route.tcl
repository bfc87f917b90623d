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
