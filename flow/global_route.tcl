# ============================================================================
# global_route.tcl : layers and modes ahead of global routing
# ============================================================================

# The layers are read again, as the clock trunk layers were set after the
# floorplan, and the repairs after global routing see both modes.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] modes.tcl]
